// Scatter bank register file model

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input [63:0] wdata_in,
  input [6:0] raddr_in,
  input [6:0] waddr_in,
  input [63:0] wmask_in,
  input wen_in,
  input ren_in,
  input wclk,
  input rclk
);

  reg [63:0] memory [0:127];
  integer index;

  // Start from random contents, because the banks must be swept before use
  initial begin
    for (index = 0; index < 128; index = index + 1)
      memory[index] = {$urandom, $urandom};
    rdata_out = {$urandom, $urandom};
  end

  // Write the masked bits only
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read, with garbage for a read of the word written at the same edge
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && waddr_in == raddr_in)
        rdata_out <= {$urandom, $urandom};
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
