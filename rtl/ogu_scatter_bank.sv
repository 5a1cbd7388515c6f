// Scatter bank

module ogu_scatter_bank (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // sweep
  input  logic sweep_start,
  output logic sweep_busy,

  // scatter input from the crossbar
  input  logic in_valid,
  input  logic [6:0] in_word,
  input  logic [1:0] in_field,
  input  logic [3:0] in_weight,
  output logic busy,

  // fusion read and clear
  input  logic fuse_read,
  input  logic [6:0] fuse_read_word,
  output logic [63:0] fuse_read_data,
  input  logic fuse_clear,
  input  logic [6:0] fuse_clear_word
);

  logic read_valid;
  logic [6:0] read_word;
  logic [1:0] read_field;
  logic [3:0] read_weight;

  logic add_valid;
  logic [6:0] add_word;
  logic [1:0] add_field;
  logic [3:0] add_weight;

  logic same_word;
  logic forward;
  logic take_read;
  logic [63:0] last_word;
  logic last_word_clk;

  logic sweep_active;
  logic [6:0] sweep_word;

  logic [63:0] read_data;
  logic [63:0] base_word;
  logic [63:0] sum_word;
  logic [63:0] merged_word;
  logic [63:0] field_mask;

  logic sram_read;
  logic [6:0] sram_read_address;
  logic sram_write;
  logic [6:0] sram_write_address;
  logic [63:0] sram_write_mask;
  logic [63:0] sram_write_data;

  // Read stage
  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    read_word <= in_word;
    read_field <= in_field;
    read_weight <= in_weight;
  end

  // Add stage
  assign same_word = add_valid && read_word == add_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      forward <= 1'b0;
      take_read <= 1'b0;
    end else begin
      add_valid <= read_valid;
      forward <= read_valid && same_word;
      take_read <= read_valid && !same_word;
    end
  end

  // Zero the weight of an empty stage, so that sweep and clear write zeros without a gate on the loop
  always_ff @(posedge clk) begin
    add_word <= read_word;
    add_field <= read_field;
    add_weight <= read_valid ? read_weight : 4'd0;
  end

  // Take the word being written at this edge, whatever field the read hits
  assign base_word = ({64{forward}} & last_word) | ({64{take_read}} & read_data);

  // Add the weight to every field, carry-select above bit 3
  for (genvar field = 0; field < 4; field++) begin : g_field
    logic [15:0] base;
    logic [4:0] low_sum;
    logic [11:0] high_plus_one;

    assign base = base_word[16 * field +: 16];
    assign low_sum = {1'b0, base[3:0]} + {1'b0, add_weight};
    assign high_plus_one = base[15:4] + 12'd1;
    assign sum_word[16 * field +: 16] = {low_sum[4] ? high_plus_one : base[15:4], low_sum[3:0]};
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      if (add_field == 2'(field)) begin
        merged_word[16 * field +: 16] = sum_word[16 * field +: 16];
        field_mask[16 * field +: 16] = 16'hFFFF;
      end else begin
        merged_word[16 * field +: 16] = base_word[16 * field +: 16];
        field_mask[16 * field +: 16] = 16'h0000;
      end
    end
  end

  // Keep the last written word for the forward
  ogu_clock_gate u_last_word_gate (
    .clk(clk),
    .rst(rst),
    .enable(add_valid),
    .scan_en(scan_en),
    .gated_clk(last_word_clk)
  );

  always_ff @(posedge last_word_clk) begin
    last_word <= merged_word;
  end

  // Sweep counter
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_word <= 7'd0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_word <= 7'd0;
    end else if (sweep_active) begin
      sweep_word <= sweep_word + 7'd1;
      if (sweep_word == 7'd127)
        sweep_active <= 1'b0;
    end
  end

  assign sweep_busy = sweep_active;

  assign busy = read_valid | add_valid;

  // Share the ports between scatter, fusion and sweep
  assign sram_read = read_valid | fuse_read;
  assign sram_read_address = fuse_read ? fuse_read_word : read_word;

  assign sram_write = add_valid | sweep_active | fuse_clear;

  always_comb begin
    if (add_valid)
      sram_write_address = add_word;
    else if (sweep_active)
      sram_write_address = sweep_word;
    else
      sram_write_address = fuse_clear_word;
  end

  assign sram_write_mask = add_valid ? field_mask : 64'hFFFF_FFFF_FFFF_FFFF;

  // Let the field mask pick the sum, to keep the field select off the loop
  assign sram_write_data = sum_word;

  ogu_sram_1r1w_128x64 u_sram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read(sram_read),
    .read_address(sram_read_address),
    .read_data(read_data),
    .write(sram_write),
    .write_address(sram_write_address),
    .write_mask(sram_write_mask),
    .write_data(sram_write_data)
  );

  assign fuse_read_data = read_data;

endmodule
