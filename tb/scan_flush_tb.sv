// Scan flush testbench

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int CTRL_CHAIN = 7;
  localparam int ZEROS = 64;
  localparam int PATTERN_BITS = 256;

  // Shift at 100 MHz on both clocks, with the control clock out of phase
  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime CTRL_PERIOD = 10.0;
  localparam realtime CTRL_OFFSET = 3.0;
  localparam realtime SETTLE = 1.0;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic east_valid;
  logic [7:0] east_tag;
  logic [127:0] east_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  int length [CHAINS];
  string failure [CHAINS];
  logic flush_go = 1'b0;
  int flushed = 0;

  // Hold the shift mode with both resets inactive
  // The shift constraints leave test_mode free. It is held at 1 here, as a tester would, so that the
  // reset pins bypass the synchronisers.
  ogu dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(1'b1),
    .inst_id(3'd0),
    .west_valid(1'b0),
    .west_tag(8'd0),
    .west_data(128'd0),
    .east_valid(east_valid),
    .east_tag(east_tag),
    .east_data(east_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #CTRL_OFFSET;
    forever #(CTRL_PERIOD / 2) ctrl_clk = !ctrl_clk;
  end

  task automatic shift_edge(input int chain);
    if (chain == CTRL_CHAIN) begin
      @(posedge ctrl_clk);
    end else begin
      @(posedge core_clk);
    end
    #SETTLE;
  endtask

  // Flush one chain and compare scan_out with the bits shifted in
  // A short run of zeros goes in first and pushes the unknown start state out, so that scan_out
  // settles at the chain's own polarity. A one then marks the start of a random pattern, and its
  // arrival gives the length.
  task automatic flush(input int chain);
    int total;
    int probe;
    int arrival;
    int measured;
    int mismatches;
    int first_mismatch;
    string shown;
    logic steady;
    logic expected_inversion;
    logic [30:0] lfsr;
    logic sent [];
    logic seen [];

    total = ZEROS + length[chain] + PATTERN_BITS;
    probe = length[chain] + ZEROS / 2;
    sent = new[total];
    seen = new[total];
    lfsr = 31'h1234567 + 31'(chain);
    arrival = -1;

    // Shift the zeros, the marker and the pattern
    for (int step = 0; step < total; step++) begin
      if (step < ZEROS) begin
        sent[step] = 1'b0;
      end else if (step == ZEROS) begin
        sent[step] = 1'b1;
      end else begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        sent[step] = lfsr[0];
      end
      scan_in[chain] = sent[step];
      shift_edge(chain);
      seen[step] = scan_out[chain];
      if (step == probe) begin
        $display("scan_flush: chain %0d flushed after %0d cycles, scan_out at %b", chain, step + 1, seen[step]);
      end
      if (step > probe && arrival < 0 && seen[step] !== seen[probe]) begin
        arrival = step;
        $display("scan_flush: chain %0d marker out after %0d cycles", chain, step - ZEROS + 1);
      end
    end

    // Judge the polarity, length and pattern
    steady = seen[probe];
    expected_inversion = length[chain][0];
    measured = (arrival < 0) ? -1 : arrival - ZEROS + 1;
    mismatches = 0;
    first_mismatch = -1;
    for (int step = length[chain] - 1; step < total; step++) begin
      if (seen[step] !== (sent[step - length[chain] + 1] ^ expected_inversion)) begin
        mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = step;
        end
      end
    end

    if ($isunknown(steady)) begin
      failure[chain] = $sformatf("scan_out is %b after %0d cycles, while the zeros should come out", steady, probe + 1);
    end else if (arrival < 0) begin
      failure[chain] = $sformatf("marker not seen at scan_out within %0d cycles, expected after %0d",
                                 total - ZEROS, length[chain]);
    end else if (measured != length[chain]) begin
      failure[chain] = $sformatf("length %0d, expected %0d", measured, length[chain]);
    end else if (steady !== expected_inversion) begin
      failure[chain] = $sformatf("scan_out settles at %b after zeros, expected %b for %0d stages",
                                 steady, expected_inversion, length[chain]);
    end else if (mismatches > 0) begin
      failure[chain] = $sformatf("%0d of %0d bits differ, first at cycle %0d",
                                 mismatches, total - length[chain] + 1, first_mismatch);
    end else begin
      failure[chain] = "";
    end
    shown = "unknown";
    if (measured >= 0) begin
      shown = $sformatf("%0d", measured);
    end
    $display("scan_flush: chain %0d length %0s of %0d, %0sinverting, %0d bits compared, %0s", chain, shown,
             length[chain], steady ? "" : "not ", total - length[chain] + 1, (failure[chain] == "") ? "ok" : "FAIL");
  endtask

  // Flush every chain on its own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      wait (flush_go);
      flush(chain);
      flushed++;
    end
  end

  // Read the expected lengths and start the flush
  initial begin
    int value;
    int flops;
    int failed;

    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("FAIL scan_flush chain %0d has no expected length (+length%0d)", chain, chain);
        $finish;
      end
      length[chain] = value;
      flops += value;
    end
    $display("scan_flush: %0d chains, %0d flops, shift at %0.0f ns", CHAINS, flops, CORE_PERIOD);

    flush_go = 1'b1;
    wait (flushed == CHAINS);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failure[chain] != "") begin
        $display("FAIL scan_flush chain %0d %0s", chain, failure[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan_flush %0d chains, %0d flops, lengths and inversion as stitched", CHAINS, flops);
    end
    $finish;
  end

endmodule
