// Predict lane

module ogu_predict_lane
  import ogu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // frame
  input  logic start,
  input  logic [12:0] loaded_count,
  input  logic [7:0] interval,
  input  logic [7:0] ego_x,
  input  logic [7:0] ego_y,
  output logic busy,

  // particle store port
  output logic store_select,
  output logic store_write,
  output logic [1:0] store_sram,
  output logic [7:0] store_address,
  output logic [127:0] store_write_data,
  input  logic [127:0] store_read_data,
  input  logic [3:0][3:0] store_read_noise,

  // scatter request
  output logic [3:0] request_bank,
  output logic [10:0] request_cell,
  output logic [3:0] request_weight,
  input  logic grant,

  // exits
  output logic exit_valid,
  output logic [47:0] exit_data,
  input  logic exit_hold
);

  localparam logic [1:0] FIRST_SRAM = 2'(LANE);
  localparam logic [2:0] SRAM_STRIDE = 3'(LANES);

  // read sequence
  logic read_more;
  logic [1:0] read_sram;
  logic [7:0] read_address;
  logic read_issue;
  logic read_in_flight;
  logic [1:0] flight_sram;
  logic [7:0] flight_address;
  logic [12:0] next_word_slot;
  logic [2:0] next_sram;
  logic next_word_loaded;
  logic next_sram_loaded;

  // fetch and word registers
  logic fetch_valid;
  logic [127:0] fetch_data;
  logic [3:0][3:0] fetch_noise;
  logic [1:0] fetch_sram;
  logic [7:0] fetch_address;
  logic fetch_clk;
  logic word_valid;
  logic [127:0] word_data;
  logic [3:0][3:0] word_noise;
  logic [1:0] word_sram;
  logic [7:0] word_address;
  logic [1:0] element;
  logic word_clk;
  logic word_free;
  logic word_load;
  logic take;

  // product stage
  logic [31:0] particle;
  logic product_valid;
  logic [31:0] product_particle;
  logic [3:0] product_noise;
  logic [11:0] product_slot;
  logic signed [12:0] product_x;
  logic signed [11:0] product_y;
  logic [8:0] step_x;
  logic [7:0] step_y;
  logic pipeline_clk;

  // request stage
  logic [9:0] position_x;
  logic [8:0] position_y;
  logic [11:0] moved_x;
  logic [10:0] moved_y;
  logic [3:0] weight;
  logic outside;
  logic request_full;
  logic request_scatter;
  logic request_exit;
  logic [31:0] request_particle;
  logic [3:0] request_step;
  logic [11:0] request_slot;

  // flow control
  logic hold;
  logic retire;
  logic stall;
  logic advance;

  // write-back
  logic [3:0][31:0] writeback_data;
  logic [1:0] writeback_sram;
  logic [7:0] writeback_address;
  logic writeback_pending;
  logic [3:0] writeback_clk;

  // Walk the loaded words of each owned SRAM
  assign next_word_slot = {1'b0, read_address + 8'd1, read_sram, 2'b00};
  assign next_word_loaded = read_address != 8'd255 && next_word_slot < loaded_count;
  assign next_sram = {1'b0, read_sram} + SRAM_STRIDE;
  assign next_sram_loaded = !next_sram[2] && {9'd0, next_sram[1:0], 2'b00} < loaded_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_more <= 1'b0;
      read_sram <= FIRST_SRAM;
      read_address <= 8'd0;
    end else if (start) begin
      read_more <= {9'd0, FIRST_SRAM, 2'b00} < loaded_count;
      read_sram <= FIRST_SRAM;
      read_address <= 8'd0;
    end else if (read_issue) begin
      if (next_word_loaded) begin
        read_address <= read_address + 8'd1;
      end else if (next_sram_loaded) begin
        read_sram <= next_sram[1:0];
        read_address <= 8'd0;
      end else begin
        read_more <= 1'b0;
      end
    end
  end

  // Share the port, write-back first
  assign read_issue = read_more && !read_in_flight && !fetch_valid && !writeback_pending;

  assign store_select = read_issue | writeback_pending;
  assign store_write = writeback_pending;
  assign store_sram = writeback_pending ? writeback_sram : read_sram;
  assign store_address = writeback_pending ? writeback_address : read_address;
  assign store_write_data = writeback_data;

  always_ff @(posedge clk) begin
    if (rst)
      read_in_flight <= 1'b0;
    else
      read_in_flight <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      flight_sram <= read_sram;
      flight_address <= read_address;
    end
  end

  // Capture read data in the cycle after the read
  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else if (read_in_flight)
      fetch_valid <= 1'b1;
    else if (word_load)
      fetch_valid <= 1'b0;
  end

  ogu_clock_gate u_fetch_gate (
    .clk(clk),
    .rst(rst),
    .enable(read_in_flight),
    .scan_en(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_data <= store_read_data;
    fetch_noise <= store_read_noise;
    fetch_sram <= flight_sram;
    fetch_address <= flight_address;
  end

  // Move the fetched word on once the last particle is taken
  assign take = word_valid && advance;
  assign word_free = !word_valid || (take && element == 2'd3);
  assign word_load = fetch_valid && word_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      element <= 2'd0;
    end else begin
      word_valid <= word_load || (word_valid && !(take && element == 2'd3));
      if (take)
        element <= element + 2'd1;
    end
  end

  ogu_clock_gate u_word_gate (
    .clk(clk),
    .rst(rst),
    .enable(word_load),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= fetch_data;
    word_noise <= fetch_noise;
    word_sram <= fetch_sram;
    word_address <= fetch_address;
  end

  // Select the particle and multiply its velocities
  assign particle = word_data[32 * element +: 32];
  assign product_x = $signed({{8{particle[23]}}, particle[23:19]}) * $signed({5'd0, interval});
  assign product_y = $signed({{8{particle[27]}}, particle[27:24]}) * $signed({4'd0, interval});

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else if (advance)
      product_valid <= word_valid;
  end

  ogu_clock_gate u_pipeline_gate (
    .clk(clk),
    .rst(rst),
    .enable(advance && (word_valid || product_valid)),
    .scan_en(scan_en),
    .gated_clk(pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    product_particle <= particle;
    product_noise <= word_noise[element];
    product_slot <= {word_address, word_sram, element};
    step_x <= 9'(product_x >>> 4);
    step_y <= 8'(product_y >>> 4);
  end

  // Add ego offset, velocity and noise in sub-cells
  assign position_x = {product_particle[5:0], product_particle[14:11]};
  assign position_y = {product_particle[10:6], product_particle[18:15]};

  assign moved_x = {2'b00, position_x}
                 + {{4{ego_x[7]}}, ego_x}
                 + {{3{step_x[8]}}, step_x}
                 + {{10{product_noise[1]}}, product_noise[1:0]};

  assign moved_y = {2'b00, position_y}
                 + {{3{ego_y[7]}}, ego_y}
                 + {{3{step_y[7]}}, step_y}
                 + {{9{product_noise[3]}}, product_noise[3:2]};

  // Test for leaving the tile
  assign weight = product_particle[31:28];
  assign outside = moved_x[11] | moved_x[10] | moved_y[10] | moved_y[9];

  // Decode the bank here, so that the arbiters start from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      request_full <= 1'b0;
      request_bank <= 4'd0;
    end else if (advance) begin
      request_full <= product_valid;
      for (int bank = 0; bank < 4; bank++) begin
        request_bank[bank] <= product_valid && weight != 4'd0 && !outside && moved_x[5:4] == 2'(bank);
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    request_scatter <= weight != 4'd0 && !outside;
    request_exit <= weight != 4'd0 && outside;
    if (weight != 4'd0)
      request_particle <= {product_particle[31:19], moved_y[3:0], moved_x[3:0], moved_y[8:4], moved_x[9:4]};
    else
      request_particle <= product_particle;
    request_step <= {moved_y[10:9], moved_x[11:10]};
    request_slot <= product_slot;
  end

  // Retire on a grant, or at once when no bank is needed
  always_ff @(posedge clk) begin
    if (rst)
      hold <= 1'b0;
    else
      hold <= exit_hold;
  end

  assign retire = request_full && (!request_scatter || grant) && (!request_exit || !hold);
  assign stall = request_full && !retire;
  assign advance = !stall;

  assign request_cell = request_particle[10:0];
  assign request_weight = request_particle[31:28];

  assign exit_valid = request_full && request_exit && !hold;
  assign exit_data = {request_slot, request_step, request_particle};

  // Collect the word for write-back
  for (genvar slot = 0; slot < 4; slot++) begin : g_writeback
    ogu_clock_gate u_writeback_gate (
      .clk(clk),
      .rst(rst),
      .enable(request_full && request_slot[1:0] == 2'(slot)),
      .scan_en(scan_en),
      .gated_clk(writeback_clk[slot])
    );

    logic [31:0] data;

    always_ff @(posedge writeback_clk[slot]) begin
      data <= request_exit ? 32'd0 : request_particle;
    end

    assign writeback_data[slot] = data;
  end

  always_ff @(posedge writeback_clk[3]) begin
    writeback_sram <= request_slot[3:2];
    writeback_address <= request_slot[11:4];
  end

  // Write the word in the cycle after its last particle retires
  always_ff @(posedge clk) begin
    if (rst)
      writeback_pending <= 1'b0;
    else
      writeback_pending <= retire && request_slot[1:0] == 2'd3;
  end

  assign busy = read_more | read_in_flight | fetch_valid | word_valid | product_valid | request_full | writeback_pending;

endmodule
