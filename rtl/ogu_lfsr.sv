// Noise LFSR

module ogu_lfsr (
  input  logic clk,
  input  logic load,
  input  logic [15:0] seed,
  input  logic step,
  output logic [3:0][3:0] noise
);

  logic [15:0] state;
  logic [4:0][15:0] ahead;

  // Look four slots ahead, one state per slot
  assign ahead[0] = state;

  for (genvar slot = 1; slot < 5; slot++) begin : g_ahead
    assign ahead[slot] = {ahead[slot - 1][14:0], ahead[slot - 1][15] ^ ahead[slot - 1][13] ^ ahead[slot - 1][12] ^ ahead[slot - 1][10]};
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_noise
    assign noise[slot] = ahead[slot][3:0];
  end

  // Step a whole word of four slots at once
  always_ff @(posedge clk) begin
    if (load)
      state <= seed;
    else if (step)
      state <= ahead[4];
  end

endmodule
