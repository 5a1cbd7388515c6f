// Tile buffer

module ogu_tile_buffer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // evidence from ingress, beat k lies at record word 4k
  input  logic evidence_write,
  input  logic [6:0] evidence_beat,
  input  logic [127:0] evidence_data,

  // fusion
  input  logic fuse_read,
  input  logic [8:0] fuse_read_word,
  input  logic fuse_write,
  input  logic [8:0] fuse_write_word,
  input  logic [127:0] fuse_write_data,

  // record stream to egress
  input  logic send_read,
  input  logic [8:0] send_read_word,

  output logic [127:0] read_data
);

  logic [8:0] write_word;
  logic [8:0] read_word;
  logic write;
  logic read;
  logic [127:0] write_data;
  logic [1:0] select;
  logic [1:0] write_here;
  logic [1:0][7:0] address;
  logic [1:0][127:0] bank_data;
  logic read_bank;

  // Merge the requests, which never meet within one phase
  assign write = evidence_write || fuse_write;
  assign write_word = evidence_write ? {evidence_beat, 2'b00} : fuse_write_word;
  assign write_data = evidence_write ? evidence_data : fuse_write_data;
  assign read = fuse_read || send_read;
  assign read_word = fuse_read ? fuse_read_word : send_read_word;

  // Place word r in T(r[2]) at address {r[8:3], r[1:0]}
  for (genvar s = 0; s < 2; s++) begin : g_bank
    assign write_here[s] = write && (write_word[2] == 1'(s));
    assign select[s] = write_here[s] || (read && (read_word[2] == 1'(s)));
    assign address[s] = write_here[s] ? {write_word[8:3], write_word[1:0]} : {read_word[8:3], read_word[1:0]};

    ogu_sram_sp_256x128 u_sram (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .select(select[s]),
      .write(write_here[s]),
      .address(address[s]),
      .write_data(write_data),
      .read_data(bank_data[s])
    );
  end

  // Return the word of the bank read last
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (read) begin
      read_bank <= read_word[2];
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
