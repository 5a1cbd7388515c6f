// Chain pass-through

module ogu_chain (
  input  logic clk,
  input  logic rst,
  input  logic [2:0] inst_id,

  input  logic west_valid,
  input  logic [7:0] west_tag,
  input  logic [127:0] west_data,
  output logic east_valid,
  output logic [7:0] east_tag,
  output logic [127:0] east_data,

  output logic consume,
  output logic [3:0] consume_kind,
  output logic [127:0] consume_data,

  input  logic result_valid,
  input  logic [7:0] result_tag,
  input  logic [127:0] result_data
);

  logic west_valid_q;
  logic [7:0] west_tag_q;
  logic [127:0] west_data_q;
  logic middle_valid_q;
  logic middle_consumed_q;
  logic [7:0] middle_tag_q;
  logic [127:0] middle_data_q;

  // Sample the west pins
  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_tag_q <= west_tag;
    west_data_q <= west_data;
  end

  // Take beats for this instance
  assign consume = west_valid_q && !west_tag_q[4] && (west_tag_q[7:5] == inst_id);
  assign consume_kind = west_tag_q[3:0];
  assign consume_data = west_data_q;

  // Carry the beat to the middle register
  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid_q <= 1'b0;
      middle_consumed_q <= 1'b0;
    end else begin
      middle_valid_q <= west_valid_q;
      middle_consumed_q <= consume;
    end
  end

  always_ff @(posedge clk) begin
    middle_tag_q <= west_tag_q;
    middle_data_q <= west_data_q;
  end

  // Insert the result ahead of the east register
  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid <= 1'b0;
    end else if (middle_consumed_q) begin
      east_valid <= result_valid;
    end else begin
      east_valid <= middle_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_consumed_q) begin
      east_tag <= result_valid ? result_tag : 8'd0;
      east_data <= result_valid ? result_data : 128'd0;
    end else begin
      east_tag <= middle_tag_q;
      east_data <= middle_data_q;
    end
  end

endmodule
