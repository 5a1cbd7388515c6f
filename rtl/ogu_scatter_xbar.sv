// Lane to bank crossbar

module ogu_scatter_xbar
  import ogu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // lane requests
  input  logic [LANES-1:0][3:0] request_bank,
  input  logic [LANES-1:0][10:0] request_cell,
  input  logic [LANES-1:0][3:0] request_weight,
  output logic [LANES-1:0] grant,

  // bank inputs
  output logic [3:0] bank_valid,
  output logic [3:0][6:0] bank_word,
  output logic [3:0][1:0] bank_field,
  output logic [3:0][3:0] bank_weight
);

  logic [3:0][LANES-1:0] bank_request;
  logic [3:0][LANES-1:0] bank_grant;
  logic [3:0][LANES-1:0] priority_mask;

  // Sort requests by bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_sort
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign bank_request[bank][lane] = request_bank[lane][bank];
    end
  end

  // Arbitrate each bank by round robin
  for (genvar bank = 0; bank < 4; bank++) begin : g_arbiter
    logic [LANES-1:0] masked_request;
    logic [LANES-1:0] candidates;

    // Prefer lanes after the last winner, then wrap to lane 0
    assign masked_request = bank_request[bank] & priority_mask[bank];
    assign candidates = (masked_request != '0) ? masked_request : bank_request[bank];
    assign bank_grant[bank] = candidates & (~candidates + 1'b1);

    // Move priority past the winner
    always_ff @(posedge clk) begin
      if (rst)
        priority_mask[bank] <= '1;
      else if (bank_grant[bank] != '0)
        priority_mask[bank] <= ~(bank_grant[bank] | (bank_grant[bank] - 1'b1));
    end
  end

  // Collect grants per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    assign grant[lane] = bank_grant[0][lane] | bank_grant[1][lane] | bank_grant[2][lane] | bank_grant[3][lane];
  end

  // Route the winner to its bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_route
    logic [12:0] routed [LANES + 1];

    assign routed[0] = 13'd0;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign routed[lane + 1] = routed[lane] | (bank_grant[bank][lane] ? {request_cell[lane][10:2], request_weight[lane]} : 13'd0);
    end

    assign bank_valid[bank] = bank_request[bank] != '0;
    assign bank_word[bank] = routed[LANES][12:6];
    assign bank_field[bank] = routed[LANES][5:4];
    assign bank_weight[bank] = routed[LANES][3:0];
  end

endmodule
