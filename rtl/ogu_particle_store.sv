// Particle store

module ogu_particle_store
  import ogu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // load from ingress
  input  logic load_valid,
  input  logic [9:0] load_beat,
  input  logic [127:0] load_data,

  // unload to egress
  input  logic unload_read,
  input  logic [9:0] unload_beat,
  output logic [127:0] unload_data,

  // lane ports
  input  logic [LANES-1:0] lane_select,
  input  logic [LANES-1:0] lane_write,
  input  logic [LANES-1:0][1:0] lane_sram,
  input  logic [LANES-1:0][7:0] lane_address,
  input  logic [LANES-1:0][127:0] lane_write_data,
  output logic [LANES-1:0][127:0] lane_read_data,

  output logic [LANES-1:0][3:0][3:0] lane_read_noise,

  // noise seeds
  input  logic noise_load,
  input  logic [3:0][15:0] seeds
);

  logic [3:0] sram_select;
  logic [3:0] sram_write;
  logic [3:0][7:0] sram_address;
  logic [3:0][127:0] sram_write_data;
  logic [3:0][127:0] sram_read_data;
  logic [3:0][3:0][3:0] sram_noise;
  logic [1:0] unload_sram;
  logic [LANES-1:0] lane_read_pending;
  logic [LANES-1:0][1:0] lane_read_sram;

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    localparam int OWNER = sram % LANES;

    logic load_hit;
    logic unload_hit;
    logic lane_hit;

    // Pick the port user, load and unload ahead of the owning lane
    assign load_hit = load_valid && load_beat[1:0] == 2'(sram);
    assign unload_hit = unload_read && unload_beat[1:0] == 2'(sram);
    assign lane_hit = lane_select[OWNER] && lane_sram[OWNER] == 2'(sram);

    assign sram_select[sram] = load_hit | unload_hit | lane_hit;
    assign sram_write[sram] = load_hit | (!unload_hit && lane_write[OWNER]);

    assign sram_address[sram] = load_hit ? load_beat[9:2] : (unload_hit ? unload_beat[9:2] : lane_address[OWNER]);

    assign sram_write_data[sram] = load_hit ? load_data : lane_write_data[OWNER];

    ogu_sram_sp_256x128 u_sram (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .select(sram_select[sram]),
      .write(sram_write[sram]),
      .address(sram_address[sram]),
      .write_data(sram_write_data[sram]),
      .read_data(sram_read_data[sram])
    );

    // Step the noise by one word each time the owning lane reads a word here
    ogu_lfsr u_lfsr (
      .clk(clk),
      .load(noise_load),
      .seed(seeds[sram]),
      .step(lane_read_pending[OWNER] && lane_read_sram[OWNER] == 2'(sram)),
      .noise(sram_noise[sram])
    );
  end

  // Return read data and noise to the lane that read it
  always_ff @(posedge clk) begin
    if (rst)
      lane_read_pending <= '0;
    else
      lane_read_pending <= lane_select & ~lane_write;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_select[lane] && !lane_write[lane])
        lane_read_sram[lane] <= lane_sram[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    logic [143:0] returned [5];

    assign returned[0] = 144'd0;

    for (genvar sram = 0; sram < 4; sram++) begin : g_sram
      if (sram % LANES == lane) begin : g_owned
        assign returned[sram + 1] = returned[sram] | ((lane_read_sram[lane] == 2'(sram)) ? {sram_noise[sram], sram_read_data[sram]} : 144'd0);
      end else begin : g_other
        assign returned[sram + 1] = returned[sram];
      end
    end

    assign lane_read_noise[lane] = returned[4][143:128];
    assign lane_read_data[lane] = returned[4][127:0];
  end

  // Return unload data from the SRAM that was read
  always_ff @(posedge clk) begin
    if (unload_read)
      unload_sram <= unload_beat[1:0];
  end

  assign unload_data = sram_read_data[unload_sram];

endmodule
