{
  "top": "ogu",
  "files": [
    "rtl/ogu_pkg.sv",
    "rtl/ogu_clock_gate.sv",
    "rtl/ogu_sync.sv",
    "rtl/ogu_reset_sync.sv",
    "rtl/ogu_sram_sp_256x128.sv",
    "rtl/ogu_sram_1r1w_128x64.sv",
    "rtl/ogu_prior_rom.sv",
    "rtl/ogu_lfsr.sv",
    "rtl/ogu_particle_store.sv",
    "rtl/ogu_predict_lane.sv",
    "rtl/ogu_scatter_xbar.sv",
    "rtl/ogu_scatter_bank.sv",
    "rtl/ogu_fusion.sv",
    "rtl/ogu_datapath.sv",
    "rtl/ogu_chain.sv",
    "rtl/ogu_ingress.sv",
    "rtl/ogu_sequencer.sv",
    "rtl/ogu_egress.sv",
    "rtl/ogu_tile_buffer.sv",
    "rtl/ogu_axil_regs.sv",
    "rtl/ogu_cdc.sv",
    "rtl/ogu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ogu_tb",
    "files": [
      "tb/ogu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=cases +period_ns=0.800",
      "+test=workload +period_ns=0.800 +seed=1",
      "+test=workload +period_ns=0.800 +seed=2",
      "+test=hits +period_ns=0.800",
      "+test=exit_flood +period_ns=0.800",
      "+test=core_reset +period_ns=0.800",
      "+test=ctrl_reset +period_ns=0.800",
      "+test=joint_reset +period_ns=0.800",
      "+test=axi +period_ns=0.800",
      "+test=chain +period_ns=0.800",
      "+test=drift +period_ns=0.800 +ctrl_period_ns=1.779"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ogu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ogu_fast_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
