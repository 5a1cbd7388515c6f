// Single-port 256x128 SRAM wrapper

module ogu_sram_sp_256x128 (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic select,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic sram_clk;

  ogu_clock_gate u_gate (
    .clk(clk),
    .rst(rst),
    .enable(select),
    .scan_en(scan_en),
    .gated_clk(sram_clk)
  );

  fakeram_256x128 u_sram (
    .clk(sram_clk),
    .ce_in(select),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
