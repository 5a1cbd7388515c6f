// Clock gate wrapper

module ogu_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset so that a synchronous reset reaches every gated register.
  logic enable_or_reset;

  assign enable_or_reset = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_or_reset),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
