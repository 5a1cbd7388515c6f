// Scatter bank SRAM wrapper

module ogu_sram_1r1w_128x64 (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic read,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write,
  input  logic [6:0] write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  logic gated_clk;

  // One gate drives both clock pins, so read and write share one buffer
  ogu_clock_gate u_clock_gate (
    .clk(clk),
    .rst(rst),
    .enable(read | write),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  fakeregfile_128x64 u_sram (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wmask_in(write_mask),
    .wen_in(write),
    .ren_in(read),
    .wclk(gated_clk),
    .rclk(gated_clk)
  );

endmodule
