// Simulation model of fakeram_256x128

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  integer i;

  // Start from random contents, because the macro powers up undefined
  initial begin
    for (i = 0; i < 256; i = i + 1) begin
      mem[i] = {$urandom, $urandom, $urandom, $urandom};
    end
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // Write replaces the word and leaves the read port undefined
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {$urandom, $urandom, $urandom, $urandom};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
