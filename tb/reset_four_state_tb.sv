// Four-state reset testbench

module reset_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.889;
  localparam realtime CTRL_PERIOD = 1.778;
  localparam realtime CTRL_OFFSET = 0.317;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int START_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam logic [2:0] PHASE_IDLE = 3'd1;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;

  // Inputs are unknown until the first reset, as from a neighbour that is still powering up
  logic west_valid = 1'bx;
  logic [7:0] west_tag = 'x;
  logic [127:0] west_data = 'x;
  logic s_axi_awvalid = 1'bx;
  logic [11:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'bx;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bready = 1'bx;
  logic s_axi_arvalid = 1'bx;
  logic [11:0] s_axi_araddr = 'x;
  logic s_axi_rready = 1'bx;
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
  logic [7:0] scan_out;

  // Checks start at the first edge of a domain's reset, and for the chain tag and internal state at
  // the first release, because the tag passes the unknown inputs on until then.
  logic core_outputs_checked = 1'b0;
  logic ctrl_outputs_checked = 1'b0;
  logic released = 1'b0;
  string scenario = "start";
  int core_checks = 0;
  int ctrl_checks = 0;

  // Hold the test inputs in the functional mode
  ogu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .inst_id(3'd2),
    .west_valid(west_valid),
    .west_tag(west_tag),
    .west_data(west_data),
    .east_valid(east_valid),
    .east_tag(east_tag),
    .east_data(east_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Run the clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #CTRL_OFFSET;
    forever #(CTRL_PERIOD / 2) ctrl_clk = !ctrl_clk;
  end

  task automatic fail(input string signal, input string problem);
    $display("FAIL reset_four_state %0s %0s at %0.3f ns (%0s)", signal, problem, $realtime, scenario);
    $finish;
  endtask

  task automatic known(input string signal, input int width, input logic [7:0] value);
    string bits;

    if ($isunknown(value)) begin
      bits = $sformatf("%b", value);
      fail(signal, $sformatf("is %0s", bits.substr(8 - width, 7)));
    end
  endtask

  // Check the core side in the middle of every core cycle
  always @(negedge core_clk) begin
    if (core_outputs_checked) begin
      known("east_valid", 1, 8'(east_valid));
      known("scan_out", 8, scan_out);
      if (east_valid !== 1'b0) begin
        fail("east_valid", "is 1 with no beat sent");
      end
      core_checks++;
    end
    if (released) begin
      known("east_tag", 8, east_tag);
      known("u_core_reset.rst", 1, 8'(dut.u_core_reset.rst));
      known("u_cdc.ctrl_in_reset", 1, 8'(dut.u_cdc.ctrl_in_reset));
      known("u_sequencer.phase", 3, 8'(dut.u_sequencer.phase));
    end
  end

  // Check the control side in the middle of every control cycle
  always @(negedge ctrl_clk) begin
    if (ctrl_outputs_checked) begin
      known("s_axi_awready", 1, 8'(s_axi_awready));
      known("s_axi_wready", 1, 8'(s_axi_wready));
      known("s_axi_bvalid", 1, 8'(s_axi_bvalid));
      known("s_axi_bresp", 2, 8'(s_axi_bresp));
      known("s_axi_arready", 1, 8'(s_axi_arready));
      known("s_axi_rvalid", 1, 8'(s_axi_rvalid));
      known("s_axi_rresp", 2, 8'(s_axi_rresp));
      if (!ctrl_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("s_axi_awready", "or another ready is 1 during the control reset");
      end
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail("s_axi_bvalid", "or s_axi_rvalid is 1 with no request sent");
      end
      ctrl_checks++;
    end
    if (released) begin
      known("u_ctrl_reset.rst", 1, 8'(dut.u_ctrl_reset.rst));
      known("u_cdc.core_in_reset", 1, 8'(dut.u_cdc.core_in_reset));
    end
  end

  // Start the output checks at the first edge of each reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_outputs_checked <= 1'b1;
    end
  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ctrl_outputs_checked <= 1'b1;
    end
  end

  // Hold the chosen resets for the minimum length, then watch the idle block
  task automatic pulse_reset(input string name, input logic core, input logic ctrl);
    scenario = name;
    west_valid = 1'b0;
    west_tag = '0;
    west_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ctrl) begin
      ctrl_rst_n = 1'b0;
    end
    $display("reset_four_state: %0s, asserted at %0.3f ns", name, $realtime);

    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD);
      #(CTRL_RESET_CYCLES * CTRL_PERIOD);
    join
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    released = 1'b1;
    $display("reset_four_state: %0s, released at %0.3f ns, at least %0d core and %0d ctrl cycles later", name,
             $realtime, CORE_RESET_CYCLES, CTRL_RESET_CYCLES);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (dut.u_sequencer.phase !== PHASE_IDLE) begin
      fail("u_sequencer.phase", $sformatf("is %b, not idle, %0d cycles after the release", dut.u_sequencer.phase,
                                          IDLE_CYCLES));
    end
    $display("reset_four_state: %0s, %0d core cycles idle with every checked signal known, phase idle", name,
             IDLE_CYCLES);
  endtask

  // Start from unknown registers, then reset both domains, each alone, and both again
  initial begin
    $display("reset_four_state: core_clk %0.3f ns, ctrl_clk %0.3f ns, every register and input unknown",
             CORE_PERIOD, CTRL_PERIOD);
    repeat (START_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    pulse_reset("both resets from unknown", 1'b1, 1'b1);
    pulse_reset("core reset alone", 1'b1, 1'b0);
    pulse_reset("control reset alone", 1'b0, 1'b1);
    pulse_reset("both resets again", 1'b1, 1'b1);
    $display("PASS reset_four_state 4 resets, 10 outputs and 5 internal signals known in %0d core and %0d ctrl cycles",
             core_checks, ctrl_checks);
    $finish;
  end

endmodule
