# Sign-off configuration of the ogu macro

include = "signoff/ogu.limits.toml"
design = "design.json"

[files]
synth = "build/ogu/synth.v"
odb = "build/ogu/final.odb"
gds = "build/ogu/final.gds"

# SRAM views without internal power, so that the locked macro figures stand alone (make sram-views)
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
lib = "build/sram_views/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = "build/sram_views/fakeregfile_128x64.lib"

[[mode]]
name = "func"
sdc = ["constraints/ogu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ogu_shift.sdc"]

# chain and AXI ports are tested in func; scan ports are added in the RTL but chained after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "in shift the resets are held inactive; test_mode may route each pin around its synchroniser for test"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["shift"]
reason = "test_mode routes each reset pin around its synchroniser for test; it is set between test phases, several shift periods ahead of the edge that uses it, and holds for the phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.params_request", "u_cdc.params_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge"]
reason = "four-phase level handshakes of the parameter and status snapshots, each level through a two-flop ogu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.release_stage", "u_ctrl_reset.release_stage"]
reason = "each domain's synchronised reset is synchronised again into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.params_snapshot", "u_cdc.status_held"]
reason = "snapshots held stable from the rising request to the falling acknowledge, captured on the synchronised request"

[[crossing]]
scheme = "static"
from = ["inst_id"]
reason = "instance number tied off at the chip level and never changed while a clock runs"

# Budgets that the locked limits leave to the implementation

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.711]
output_ns = [0.0, 0.711]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# scan ports take half a period of their chain's clock in each mode
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 0.889]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.889]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4445]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4445]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4

# clocks, resets and static inputs have drivers but no budget; their bounds are set_max_delay
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# The floorplan check fails on a damaged placement
[[fault]]
name = "turned_macro"
build = "openroad -no_init -exit tests/faults/turn_macro.tcl"
command = "openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL orientation"
needs = ["build/ogu/4_place.odb", "build/ogu/2_floorplan.odb"]

[[fault]]
name = "moved_chain_pin"
build = "openroad -no_init -exit tests/faults/move_pin.tcl"
command = "openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL chain_tracks"
needs = ["build/ogu/4_place.odb", "build/ogu/2_floorplan.odb"]

# The layout check fails on a damaged routed database
[[fault]]
name = "south_pin"
build = "FAULT_DB=build/ogu/final.odb openroad -no_init -exit tests/faults/south_pin.tcl"
command = "openroad -no_init -exit scripts/check_layout.tcl"
says = "FAIL south_empty"
needs = ["build/ogu/final.odb", "build/ogu/2_floorplan.odb"]

[[fault]]
name = "grown_die"
build = "FAULT_DB=build/ogu/final.odb openroad -no_init -exit tests/faults/grow_die.tcl"
command = "openroad -no_init -exit scripts/check_layout.tcl"
says = "FAIL outline"
needs = ["build/ogu/final.odb", "build/ogu/2_floorplan.odb"]

[[fault]]
name = "slvt_swap"
build = "FAULT_DB=build/ogu/final.odb openroad -no_init -exit tests/faults/swap_slvt.tcl"
command = "openroad -no_init -exit scripts/check_layout.tcl"
says = "FAIL slvt_share"
needs = ["build/ogu/final.odb", "build/ogu/2_floorplan.odb"]

# The clock figures fail on a delay cell at a port register's clock pin
[[fault]]
name = "delayed_port_clock"
build = "FAULT_DB=build/ogu/final.odb openroad -no_init -exit tests/faults/delay_port_clock.tcl"
command = "openroad -no_init -exit scripts/clock_figures.tcl"
says = "FAIL port_spread"
needs = ["build/ogu/final.odb"]

# The scan flush and the reset simulation fail on a broken chain and an unreset register
[[fault]]
name = "broken_scan_chain"
build = "python3 -B tests/faults/break_chain.py 3 build/ogu/final.v"
command = "python3 -B scripts/scan_flush.py"
says = "FAIL scan_flush chain 3"
needs = ["build/ogu/final.v", "build/ogu/reports/scan_chains.txt"]

[[fault]]
name = "unreset_phase"
build = "python3 -B tests/faults/unreset_register.py phase rtl"
command = "scripts/reset_four_state.sh"
says = "FAIL reset_four_state u_sequencer.phase"

[[fault]]
name = "unreset_east_valid"
build = "python3 -B tests/faults/unreset_register.py east_valid rtl"
command = "scripts/reset_four_state.sh"
says = "FAIL reset_four_state east_valid"

# AXI4-Lite bits that the register map never uses
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot*", "s_axi_awprot*",
    "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
    "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
    "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word aligned and protection is ignored; no writable field lies above bit 15, so the upper data bytes and their strobes are never read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]",
    "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "responses are OKAY or SLVERR only, so bit 0 stays 0; above bit 15 only the ID register reads a value, and its fixed code 0x4F47 has 0 at these bits"

# The Liberty comparison and the abstract check fail on a shifted arc and a moved pin
[[fault]]
name = "shifted_liberty_arc"
build = "sta -no_init -no_splash -exit tests/faults/shift_liberty_arc.tcl"
command = "sta -no_init -no_splash -exit scripts/liberty_vs_extracted.tcl"
says = "FAIL ss"
needs = ["build/ogu/views/ogu_ss.lib", "build/ogu/views/ogu_tt.lib", "build/ogu/views/ogu_ff.lib", "build/ogu/views/ogu_ss_early.lib",
    "build/ogu/views/ogu_tt_early.lib", "build/ogu/views/ogu_ff_early.lib", "build/ogu/views/ogu.v", "build/ogu/views/ogu.spef"]

[[fault]]
name = "moved_lef_pin"
build = "openroad -no_init -exit tests/faults/move_lef_pin.tcl"
command = "openroad -no_init -exit flow/views/check_lef.tcl"
says = "FAIL east_data[5]"
needs = ["build/ogu/final.odb", "build/ogu/views/ogu.lef"]

# The same checks fail on damaged copies of hand-off package files
# Each build writes one damaged file under build/faults, which the check reads in place of the package's own.
# Without it the same command checks the package as shipped.
[[fault]]
name = "dropped_package_pin"
build = "tclsh tests/faults/drop_lef_pin.tcl build/handoff/ogu/ogu.lef build/faults/dropped_package_pin/ogu.lef"
command = "make -s handoff-check-lef HANDOFF_CHECKED=build/faults/dropped_package_pin"
says = "FAIL west_valid is missing from the LEF"
needs = ["build/ogu/final.odb", "build/handoff/ogu/ogu.lef"]

[[fault]]
name = "shifted_package_setup"
build = "tclsh tests/faults/shift_setup_arc.tcl build/handoff/ogu/ogu_ss.lib build/faults/shifted_package_setup/ogu_ss.lib"
command = "make -s handoff-check-models HANDOFF_CHECKED=build/faults/shifted_package_setup HANDOFF_CORNERS=ss"
says = "FAIL ss"
needs = ["build/handoff/ogu/ogu_ss.lib", "build/handoff/ogu/ogu_ss_early.lib", "build/handoff/ogu/ogu.v", "build/handoff/ogu/ogu.spef"]
