// HORTENSIA-OGU macro

module ogu
  import ogu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ctrl_clk,
  input  logic ctrl_rst_n,
  input  logic [2:0] inst_id,
  input  logic west_valid,
  input  logic [7:0] west_tag,
  input  logic [127:0] west_data,
  output logic east_valid,
  output logic [7:0] east_tag,
  output logic [127:0] east_data,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  logic core_rst;
  logic ctrl_rst;

  // chain
  logic consume;
  logic [3:0] consume_kind;
  logic [127:0] consume_data;
  logic result_valid;
  logic [7:0] result_tag;
  logic [127:0] result_data;

  // ingress
  logic frame_start;
  logic unload;
  logic tile_clear;
  logic [3:0] error_set;
  logic load_valid;
  logic [9:0] load_beat;
  logic [127:0] load_data;
  logic evidence_write;
  logic [6:0] evidence_beat;
  logic [12:0] loaded_count;
  logic [12:0] live_count;
  logic [7:0] evidence_count;

  // sequencer
  logic [2:0] phase;
  logic frame_start_held;
  logic evidence_clear;
  logic [12:0] particle_limit;
  logic sweep_start;
  logic sweep_busy;
  logic predict_start;
  logic predict_done;
  logic fuse_start;
  logic fuse_done;
  logic [7:0] interval;
  logic [7:0] ego_x;
  logic [7:0] ego_y;
  logic [3:0][15:0] seeds;
  logic send_start;
  logic send_done;
  logic unload_start;
  logic unload_done;
  status_t core_status;

  // egress and datapath
  logic [LANES-1:0] exit_valid;
  logic [LANES-1:0][47:0] exit_data;
  logic exit_hold;
  logic [2:0] exit_step;
  logic unload_read;
  logic [9:0] unload_beat;
  logic [127:0] unload_data;
  logic send_read;
  logic [8:0] send_read_word;
  logic fuse_read;
  logic [8:0] fuse_read_word;
  logic fuse_write;
  logic [8:0] fuse_write_word;
  logic [127:0] fuse_write_data;
  logic [127:0] tb_read_data;

  // control side
  logic apply;
  params_t apply_params;
  logic apply_busy;
  logic core_in_reset;
  status_t status_snapshot;
  logic snapshot_valid;
  logic params_take;
  params_t params_snapshot;

  // Tie off the scan outputs, because the chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Synchronise the resets
  ogu_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  ogu_reset_sync u_ctrl_reset (
    .clk(ctrl_clk),
    .rst_n(ctrl_rst_n),
    .test_mode(test_mode),
    .rst(ctrl_rst)
  );

  // Pass the chain and take its beats
  ogu_chain u_chain (
    .clk(core_clk),
    .rst(core_rst),
    .inst_id(inst_id),
    .west_valid(west_valid),
    .west_tag(west_tag),
    .west_data(west_data),
    .east_valid(east_valid),
    .east_tag(east_tag),
    .east_data(east_data),
    .consume(consume),
    .consume_kind(consume_kind),
    .consume_data(consume_data),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_data(result_data)
  );

  ogu_ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .consume(consume),
    .consume_kind(consume_kind),
    .consume_data(consume_data),
    .phase(phase),
    .frame_start_held(frame_start_held),
    .particle_limit(particle_limit),
    .evidence_clear(evidence_clear),
    .exit_step(exit_step),
    .frame_start(frame_start),
    .unload(unload),
    .tile_clear(tile_clear),
    .error_set(error_set),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_data(load_data),
    .evidence_write(evidence_write),
    .evidence_beat(evidence_beat),
    .loaded_count(loaded_count),
    .live_count(live_count),
    .evidence_count(evidence_count)
  );

  ogu_egress u_egress (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .inst_id(inst_id),
    .consume(consume),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_data(result_data),
    .exit_valid(exit_valid),
    .exit_data(exit_data),
    .exit_hold(exit_hold),
    .exit_step(exit_step),
    .send_start(send_start),
    .send_done(send_done),
    .unload_start(unload_start),
    .unload_done(unload_done),
    .frame_count(core_status.frame_count),
    .loaded_count(loaded_count),
    .live_count(live_count),
    .exit_count(core_status.exit_count),
    .errors(core_status.errors),
    .tb_read(send_read),
    .tb_read_word(send_read_word),
    .tb_read_data(tb_read_data),
    .unload_read(unload_read),
    .unload_beat(unload_beat),
    .unload_data(unload_data)
  );

  // Run the frames
  ogu_sequencer u_sequencer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .unload(unload),
    .tile_clear(tile_clear),
    .error_set(error_set),
    .loaded_count(loaded_count),
    .live_count(live_count),
    .evidence_count(evidence_count),
    .phase(phase),
    .frame_start_held(frame_start_held),
    .evidence_clear(evidence_clear),
    .params_take(params_take),
    .params_snapshot(params_snapshot),
    .particle_limit(particle_limit),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy),
    .predict_start(predict_start),
    .predict_done(predict_done),
    .fuse_start(fuse_start),
    .fuse_done(fuse_done),
    .interval(interval),
    .ego_x(ego_x),
    .ego_y(ego_y),
    .seeds(seeds),
    .send_start(send_start),
    .send_done(send_done),
    .unload_start(unload_start),
    .unload_done(unload_done),
    .exit_step(exit_step),
    .status(core_status)
  );

  // Hold evidence and records
  ogu_tile_buffer u_tile_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .evidence_write(evidence_write),
    .evidence_beat(evidence_beat),
    .evidence_data(load_data),
    .fuse_read(fuse_read),
    .fuse_read_word(fuse_read_word),
    .fuse_write(fuse_write),
    .fuse_write_word(fuse_write_word),
    .fuse_write_data(fuse_write_data),
    .send_read(send_read),
    .send_read_word(send_read_word),
    .read_data(tb_read_data)
  );

  // Move, scatter and fuse
  ogu_datapath u_datapath (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .interval(interval),
    .ego_x(ego_x),
    .ego_y(ego_y),
    .seeds(seeds),
    .loaded_count(loaded_count),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy),
    .predict_start(predict_start),
    .predict_done(predict_done),
    .fuse_start(fuse_start),
    .fuse_done(fuse_done),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_data(load_data),
    .unload_read(unload_read),
    .unload_beat(unload_beat),
    .unload_data(unload_data),
    .exit_valid(exit_valid),
    .exit_data(exit_data),
    .exit_hold(exit_hold),
    .tb_read(fuse_read),
    .tb_read_word(fuse_read_word),
    .tb_read_data(tb_read_data),
    .tb_write(fuse_write),
    .tb_write_word(fuse_write_word),
    .tb_write_data(fuse_write_data)
  );

  // Serve the registers and cross the clocks
  ogu_axil_regs u_axil_regs (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .inst_id(inst_id),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr[11:2]),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata[15:0]),
    .s_axi_wstrb(s_axi_wstrb[1:0]),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr[11:2]),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .apply(apply),
    .apply_params(apply_params),
    .apply_busy(apply_busy),
    .core_in_reset(core_in_reset),
    .status_snapshot(status_snapshot),
    .snapshot_valid(snapshot_valid)
  );

  ogu_cdc u_cdc (
    .ctrl_clk(ctrl_clk),
    .ctrl_rst(ctrl_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .apply(apply),
    .apply_params(apply_params),
    .apply_busy(apply_busy),
    .core_in_reset(core_in_reset),
    .status_snapshot(status_snapshot),
    .snapshot_valid(snapshot_valid),
    .params_take(params_take),
    .params_snapshot(params_snapshot),
    .core_status(core_status)
  );

endmodule
