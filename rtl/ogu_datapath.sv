// Datapath

module ogu_datapath
  import ogu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // active parameter set
  input  logic [7:0] interval,
  input  logic [7:0] ego_x,
  input  logic [7:0] ego_y,
  input  logic [3:0][15:0] seeds,
  input  logic [12:0] loaded_count,

  // sequencer commands
  input  logic sweep_start,
  output logic sweep_busy,
  input  logic predict_start,
  output logic predict_done,
  input  logic fuse_start,
  output logic fuse_done,

  // particle load
  input  logic load_valid,
  input  logic [9:0] load_beat,
  input  logic [127:0] load_data,

  // particle unload
  input  logic unload_read,
  input  logic [9:0] unload_beat,
  output logic [127:0] unload_data,

  // exits
  output logic [LANES-1:0] exit_valid,
  output logic [LANES-1:0][47:0] exit_data,
  input  logic exit_hold,

  // tile buffer
  output logic tb_read,
  output logic [8:0] tb_read_word,
  input  logic [127:0] tb_read_data,
  output logic tb_write,
  output logic [8:0] tb_write_word,
  output logic [127:0] tb_write_data
);

  // lanes and store
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0][1:0] lane_sram;
  logic [LANES-1:0][7:0] lane_address;
  logic [LANES-1:0][127:0] lane_write_data;
  logic [LANES-1:0][127:0] lane_read_data;
  logic [LANES-1:0][3:0][3:0] lane_read_noise;

  // crossbar
  logic [LANES-1:0][3:0] request_bank;
  logic [LANES-1:0][10:0] request_cell;
  logic [LANES-1:0][3:0] request_weight;
  logic [LANES-1:0] grant;
  logic [3:0] bank_valid;
  logic [3:0][6:0] bank_word;
  logic [3:0][1:0] bank_field;
  logic [3:0][3:0] bank_weight;

  // banks and fusion
  logic [3:0] bank_busy;
  logic [3:0] bank_sweep_busy;
  logic bank_read;
  logic [6:0] bank_read_word;
  logic [3:0][63:0] bank_read_data;
  logic bank_clear;
  logic [6:0] bank_clear_word;

  logic predicting;

  ogu_particle_store u_particle_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_data(load_data),
    .unload_read(unload_read),
    .unload_beat(unload_beat),
    .unload_data(unload_data),
    .lane_select(lane_select),
    .lane_write(lane_write),
    .lane_sram(lane_sram),
    .lane_address(lane_address),
    .lane_write_data(lane_write_data),
    .lane_read_data(lane_read_data),
    .lane_read_noise(lane_read_noise),
    .noise_load(predict_start),
    .seeds(seeds)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ogu_predict_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .start(predict_start),
      .loaded_count(loaded_count),
      .interval(interval),
      .ego_x(ego_x),
      .ego_y(ego_y),
      .busy(lane_busy[lane]),
      .store_select(lane_select[lane]),
      .store_write(lane_write[lane]),
      .store_sram(lane_sram[lane]),
      .store_address(lane_address[lane]),
      .store_write_data(lane_write_data[lane]),
      .store_read_data(lane_read_data[lane]),
      .store_read_noise(lane_read_noise[lane]),
      .request_bank(request_bank[lane]),
      .request_cell(request_cell[lane]),
      .request_weight(request_weight[lane]),
      .grant(grant[lane]),
      .exit_valid(exit_valid[lane]),
      .exit_data(exit_data[lane]),
      .exit_hold(exit_hold)
    );
  end

  ogu_scatter_xbar u_scatter_xbar (
    .clk(clk),
    .rst(rst),
    .request_bank(request_bank),
    .request_cell(request_cell),
    .request_weight(request_weight),
    .grant(grant),
    .bank_valid(bank_valid),
    .bank_word(bank_word),
    .bank_field(bank_field),
    .bank_weight(bank_weight)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ogu_scatter_bank u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .sweep_start(sweep_start),
      .sweep_busy(bank_sweep_busy[bank]),
      .in_valid(bank_valid[bank]),
      .in_word(bank_word[bank]),
      .in_field(bank_field[bank]),
      .in_weight(bank_weight[bank]),
      .busy(bank_busy[bank]),
      .fuse_read(bank_read),
      .fuse_read_word(bank_read_word),
      .fuse_read_data(bank_read_data[bank]),
      .fuse_clear(bank_clear),
      .fuse_clear_word(bank_clear_word)
    );
  end

  assign sweep_busy = |bank_sweep_busy;

  ogu_fusion u_fusion (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fuse_start(fuse_start),
    .fuse_done(fuse_done),
    .bank_read(bank_read),
    .bank_read_word(bank_read_word),
    .bank_read_data(bank_read_data),
    .bank_clear(bank_clear),
    .bank_clear_word(bank_clear_word),
    .tb_read(tb_read),
    .tb_read_word(tb_read_word),
    .tb_read_data(tb_read_data),
    .tb_write(tb_write),
    .tb_write_word(tb_write_word),
    .tb_write_data(tb_write_data)
  );

  // Finish predict once lanes are empty and every mass write has retired
  always_ff @(posedge clk) begin
    if (rst)
      predicting <= 1'b0;
    else if (predict_start)
      predicting <= 1'b1;
    else if (predict_done)
      predicting <= 1'b0;
  end

  assign predict_done = predicting && lane_busy == '0 && bank_busy == '0;

endmodule
