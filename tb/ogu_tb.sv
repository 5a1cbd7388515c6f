// OGU top-level testbench

module ogu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // chain codes
  localparam logic [2:0] OWN_ID = 3'd5;
  localparam logic [3:0] KIND_SLOT = 4'd0;
  localparam logic [3:0] KIND_PARTICLES = 4'd1;
  localparam logic [3:0] KIND_EVIDENCE = 4'd2;
  localparam logic [3:0] KIND_FRAME_START = 4'd3;
  localparam logic [3:0] KIND_UNLOAD = 4'd4;
  localparam logic [3:0] KIND_TILE_CLEAR = 4'd5;
  localparam logic [3:0] RESULT_EXIT = 4'd1;
  localparam logic [3:0] RESULT_RECORDS = 4'd2;
  localparam logic [3:0] RESULT_UNLOADED = 4'd3;
  localparam logic [3:0] RESULT_STATUS = 4'd4;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_INTERVAL = 12'h010;
  localparam logic [11:0] ADDRESS_PARTICLE_LIMIT = 12'h01C;
  localparam logic [11:0] ADDRESS_CYCLE_LIMIT = 12'h020;
  localparam logic [11:0] ADDRESS_PHASE = 12'h040;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h044;
  localparam logic [11:0] ADDRESS_LOADED_COUNT = 12'h048;
  localparam logic [11:0] ADDRESS_LIVE_COUNT = 12'h04C;
  localparam logic [11:0] ADDRESS_EXIT_COUNT = 12'h050;
  localparam logic [11:0] ADDRESS_FRAME_CYCLES = 12'h054;
  localparam logic [11:0] ADDRESS_EVIDENCE_COUNT = 12'h058;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h05C;

  // parameter registers, in the order of the case files
  localparam logic [31:0] RESET_PARAMETERS [9] = '{
    32'h10, 32'h0, 32'h0, 32'h1000, 32'hFFFF, 32'hACE1, 32'h1D2B, 32'h7F4A, 32'h3C95
  };
  localparam logic [31:0] PARAMETER_MASKS [9] = '{
    32'hFF, 32'hFF, 32'hFF, 32'h1FFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF
  };
  localparam string PARAMETER_NAMES [9] = '{
    "INTERVAL", "EGO_X", "EGO_Y", "PARTICLE_LIMIT", "CYCLE_LIMIT", "SEED0", "SEED1", "SEED2", "SEED3"
  };

  // status and error bits
  localparam logic [31:0] STATUS_APPLY_BUSY = 32'h1;
  localparam logic [31:0] STATUS_SNAPSHOT_VALID = 32'h4;
  localparam logic [4:0] ERROR_UNKNOWN_KIND = 5'b00001;
  localparam logic [4:0] ERROR_PHASE = 5'b00010;
  localparam logic [4:0] ERROR_PARTICLES = 5'b00100;
  localparam logic [4:0] ERROR_EVIDENCE = 5'b01000;
  localparam logic [4:0] ERROR_OVERRUN = 5'b10000;

  // phase codes
  localparam logic [2:0] PHASE_IDLE = 3'd1;
  localparam logic [2:0] PHASE_PREDICT = 3'd2;

  // responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // limits of the bench
  localparam int AXI_TIMEOUT = 64;
  localparam int SNAPSHOT_WAIT = 48;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int SWEEP_CYCLES = 128;

  typedef struct packed {
    logic valid;
    logic [7:0] tag;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic [63:0] edge_number;
    logic [3:0] kind;
    logic [127:0] data;
  } result_t;

  // run settings
  string test_name = "smoke";
  int unsigned seed = 1;
  real core_period = 0.889;
  real ctrl_period = 1.778;
  real core_start = 1.0;
  real ctrl_start = 1.0;
  real core_drive = 0.1;
  real ctrl_drive = 0.2;
  int lanes = 0;

  // design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_clk = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic [2:0] inst_id = OWN_ID;
  logic west_valid = 1'b0;
  logic [7:0] west_tag = '0;
  logic [127:0] west_data = '0;
  wire east_valid;
  wire [7:0] east_tag;
  wire [127:0] east_data;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  ogu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .inst_id(inst_id),
    .west_valid(west_valid),
    .west_tag(west_tag),
    .west_data(west_data),
    .east_valid(east_valid),
    .east_tag(east_tag),
    .east_data(east_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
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
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting

  int error_count = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("[%s] %s  %s", test_name, now_text(), message);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %s: %s", now_text(), message);
    if (error_count >= 10) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Stop at once when the bench cannot go on in step with the design.
  function automatic void fatal(input string message);
    error_count++;
    $display("ERROR at %s: %s", now_text(), message);
    $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  endfunction

  // random numbers

  // Keep two xorshift streams so that the filler traffic does not shift the
  // test's own draws when the design's timing changes.
  logic [31:0] test_random = 32'h1;
  logic [31:0] filler_random = 32'h2;

  function automatic logic [31:0] random_word();
    test_random ^= test_random << 13;
    test_random ^= test_random >> 17;
    test_random ^= test_random << 5;
    return test_random;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [31:0] filler_word();
    filler_random ^= filler_random << 13;
    filler_random ^= filler_random >> 17;
    filler_random ^= filler_random << 5;
    return filler_random;
  endfunction

  function automatic int filler_below(input int limit);
    return int'(filler_word() % limit);
  endfunction

  function automatic logic [127:0] filler_data();
    return {filler_word(), filler_word(), filler_word(), filler_word()};
  endfunction

  // clocks and edge numbers

  function automatic longint core_edge_now();
    return longint'($floor(($realtime - core_start) / core_period + 0.5)) + 1;
  endfunction

  function automatic longint ctrl_edge_now();
    return longint'($floor(($realtime - ctrl_start) / ctrl_period + 0.5)) + 1;
  endfunction

  // number of the last edge at or before now
  function automatic longint core_edges_passed();
    return longint'($floor(($realtime - core_start) / core_period + 0.001)) + 1;
  endfunction

  function automatic longint ctrl_edges_passed();
    return longint'($floor(($realtime - ctrl_start) / ctrl_period + 0.001)) + 1;
  endfunction

  task automatic run_core_clock();
    real high_time;
    high_time = $floor(core_period * 500.0) / 1000.0;
    #(core_start);
    forever begin
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
      #(core_period - high_time);
    end
  endtask

  task automatic run_ctrl_clock();
    real high_time;
    high_time = $floor(ctrl_period * 500.0) / 1000.0;
    #(ctrl_start);
    forever begin
      ctrl_clk = 1'b1;
      #(high_time);
      ctrl_clk = 1'b0;
      #(ctrl_period - high_time);
    end
  endtask

  // Start ctrl_clk at a seed-dependent phase, at least 20 ps from a core_clk
  // edge or drive point. At a whole ratio this phase holds for the run, so no
  // such run depends on the order of simultaneous events. At any other ratio
  // the edges drift and meet, and every check must hold there too.
  function automatic real ctrl_phase(input int unsigned draw);
    int period_ps;
    int ctrl_ps;
    int phase_ps;
    int offset_ps;
    bit clash;
    period_ps = int'(core_period * 1000.0 + 0.5);
    ctrl_ps = int'(ctrl_period * 1000.0 + 0.5);
    phase_ps = int'(draw % ctrl_ps);
    for (int attempt = 0; attempt < 200; attempt++) begin
      clash = 1'b0;
      offset_ps = phase_ps % period_ps;
      if (offset_ps < 20 || offset_ps > period_ps - 20) clash = 1'b1;
      if (offset_ps > 80 && offset_ps < 120) clash = 1'b1;
      offset_ps = (phase_ps + 200) % period_ps;
      if (offset_ps < 20 || offset_ps > period_ps - 20) clash = 1'b1;
      if (clash) phase_ps = (phase_ps + 37) % ctrl_ps;
    end
    return phase_ps / 1000.0;
  endfunction

  // chain driver and monitor

  beat_t transmit_queue [$];
  int transmitted = 0;
  int queued = 0;
  longint sample_edges [int];
  beat_t west_history [0:7];
  logic core_reset_history [0:7];
  result_t result_queue [$];
  int order_records = 0;
  int frames_completed = 0;

  // slot policy for cycles without a queued beat
  int slot_percent = 60;
  bit hold_back = 1'b0;
  int stretch_left = 0;
  bit stretch_sending = 1'b0;

  function automatic beat_t foreign_beat();
    beat_t beat;
    logic [31:0] word;
    word = filler_word();
    beat.valid = word[9:8] != 2'b00;
    beat.tag = word[7:0];
    beat.data = filler_data();
    if (beat.valid && !beat.tag[4] && beat.tag[7:5] == OWN_ID)
      beat.tag[7:5] = OWN_ID ^ (3'd1 + 3'(filler_below(7)));
    return beat;
  endfunction

  function automatic beat_t filler_beat();
    beat_t beat;
    bit own_slot;
    if (hold_back) begin
      if (stretch_left == 0) begin
        stretch_sending = !stretch_sending;
        stretch_left = stretch_sending ? 40 + filler_below(120) : 100 + filler_below(300);
      end
      stretch_left--;
      own_slot = stretch_sending;
    end else begin
      own_slot = filler_below(100) < slot_percent;
    end
    if (own_slot) begin
      beat.valid = 1'b1;
      beat.tag = {OWN_ID, 1'b0, KIND_SLOT};
      beat.data = filler_data();
    end else begin
      beat = foreign_beat();
    end
    return beat;
  endfunction

  function automatic int queue_beat(input logic [3:0] kind, input logic [127:0] data);
    transmit_queue.push_back({1'b1, OWN_ID, 1'b0, kind, data});
    queued++;
    return queued - 1;
  endfunction

  function automatic int queue_raw(input beat_t beat);
    transmit_queue.push_back(beat);
    queued++;
    return queued - 1;
  endfunction

  // Check one result beat as it leaves and keep it for the test.
  function automatic void take_result(input longint edge_number, input beat_t east);
    logic [3:0] kind;
    kind = east.tag[3:0];
    if (!east.valid || east.tag[7:4] != {OWN_ID, 1'b1} || kind < RESULT_EXIT || kind > RESULT_STATUS) begin
      fail($sformatf("consumed slot at edge %0d left as tag %h valid %b, neither empty nor a result",
                     edge_number, east.tag, east.valid));
      return;
    end

    // check unused payload bits
    if (kind == RESULT_EXIT) begin
      if (east.data[127:48] != '0)
        fail($sformatf("exit result with unused bits set: %h", east.data));
      if (east.data[33:32] == 2'b10 || east.data[35:34] == 2'b10)
        fail($sformatf("exit result with a tile step outside -1..1: %h", east.data));
      if (east.data[35:32] == 4'b0000)
        fail($sformatf("exit result with no tile step: %h", east.data));
      if (east.data[31:28] == 4'd0)
        fail($sformatf("exit result of an empty slot: %h", east.data));
    end
    if (kind == RESULT_STATUS && east.data[127:69] != '0)
      fail($sformatf("status result with unused bits set: %h", east.data));

    // check result order
    case (kind)
      RESULT_EXIT:
        if (order_records != 0) fail($sformatf("exit result after %0d record beats of the frame", order_records));
      RESULT_RECORDS: begin
        order_records++;
        if (order_records > 512) fail("more than 512 record beats in one frame");
      end
      RESULT_STATUS: begin
        if (order_records != 512) fail($sformatf("status result after %0d record beats", order_records));
        order_records = 0;
      end
      default:
        if (order_records != 0) fail("unloaded result inside a frame's records");
    endcase

    result_queue.push_back({64'(edge_number), kind, east.data});
  endfunction

  // Compare the east pins at one edge with the west pins three edges earlier.
  function automatic void check_east(input longint edge_number, input beat_t east);
    beat_t west;
    bit in_reset;
    in_reset = 1'b0;
    for (int back = 1; back <= 5; back++)
      if (core_reset_history[int'((edge_number - back) % 8)] !== 1'b1) in_reset = 1'b1;
    if (in_reset) begin
      if (east.valid !== 1'b0)
        fail($sformatf("east_valid is %b at edge %0d, in or just after a core reset", east.valid, edge_number));
      return;
    end
    if ($isunknown(east)) begin
      fail($sformatf("east outputs unknown at edge %0d", edge_number));
      return;
    end
    west = west_history[int'((edge_number - 3) % 8)];
    if (west.valid && !west.tag[4] && west.tag[7:5] == OWN_ID) begin
      if (east != '0) take_result(edge_number, east);
    end else if (east !== west) begin
      fail($sformatf("beat sampled at edge %0d left changed: sent %b %h %h, seen %b %h %h",
                     edge_number - 3, west.valid, west.tag, west.data, east.valid, east.tag, east.data));
    end
  endfunction

  initial begin : chain_engine
    beat_t next;
    longint edge_number;
    forever begin
      @(posedge core_clk);
      edge_number = core_edge_now();
      west_history[int'(edge_number % 8)] = {west_valid, west_tag, west_data};
      core_reset_history[int'(edge_number % 8)] = core_rst_n;
      if (!core_rst_n) order_records = 0;
      if (edge_number >= 8) check_east(edge_number, {east_valid, east_tag, east_data});
      #(core_drive);
      if (transmit_queue.size() > 0) begin
        next = transmit_queue.pop_front();
        sample_edges[transmitted] = edge_number + 1;
        transmitted++;
      end else begin
        next = filler_beat();
      end
      west_valid = next.valid;
      west_tag = next.tag;
      west_data = next.data;
    end
  end

  // Wait until a queued beat has been sampled at the west pins.
  task automatic wait_sampled(input int number, output longint sample_edge);
    int waited;
    waited = 0;
    while (transmitted <= number) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) fatal("queued beats are not leaving the bench");
    end
    sample_edge = sample_edges[number];
    while (core_edge_now() < sample_edge) @(posedge core_clk);
  endtask

  task automatic wait_queue_empty();
    longint sample_edge;
    if (queued > 0) wait_sampled(queued - 1, sample_edge);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic next_result(output result_t result, input int timeout, input string waiting_for);
    int waited;
    waited = 0;
    while (result_queue.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) fatal($sformatf("no result within %0d cycles while waiting for %s", timeout, waiting_for));
    end
    result = result_queue.pop_front();
  endtask

  // Make sure that nothing is left over once a step has finished.
  task automatic expect_no_results(input int cycles, input string after);
    result_t result;
    wait_core_cycles(cycles);
    if (result_queue.size() != 0) begin
      result = result_queue[0];
      fail($sformatf("%0d unexpected results after %s, the first of kind %0d: %h",
                     result_queue.size(), after, result.kind, result.data));
      result_queue.delete();
    end
  endtask

  // AXI4-Lite master and monitor

  bit write_channel_busy = 1'b0;
  bit read_channel_busy = 1'b0;
  int response_delay_limit = 0;

  task automatic ctrl_step();
    @(posedge ctrl_clk);
    #(ctrl_drive);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed, output longint taken_edge);
    bit address_taken;
    bit data_taken;
    bit aborted;
    int waited;
    while (write_channel_busy) @(posedge ctrl_clk);
    write_channel_busy = 1'b1;
    completed = 1'b0;
    aborted = 1'b0;
    response = 2'b11;
    taken_edge = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;

    // present address and data together
    ctrl_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random_word());
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_taken && data_taken) && !aborted) begin
      @(posedge ctrl_clk);
      if (!ctrl_rst_n) aborted = 1'b1;
      if (s_axi_awvalid && s_axi_awready) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_taken = 1'b1;
      if (address_taken && data_taken) taken_edge = ctrl_edge_now();
      waited++;
      if (waited > AXI_TIMEOUT) fatal($sformatf("write to %h not taken", address));
      #(ctrl_drive);
      if (address_taken || aborted) s_axi_awvalid = 1'b0;
      if (data_taken || aborted) s_axi_wvalid = 1'b0;
    end

    // wait for the response
    if (!aborted) begin
      repeat (response_delay_limit > 0 ? random_below(response_delay_limit + 1) : 0) ctrl_step();
      s_axi_bready = 1'b1;
      waited = 0;
      while (!completed && !aborted) begin
        @(posedge ctrl_clk);
        if (!ctrl_rst_n) aborted = 1'b1;
        else if (s_axi_bvalid) begin
          response = s_axi_bresp;
          completed = 1'b1;
        end
        waited++;
        if (waited > AXI_TIMEOUT) fatal($sformatf("no write response for %h", address));
        #(ctrl_drive);
      end
      s_axi_bready = 1'b0;
    end
    write_channel_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, output longint taken_edge);
    bit address_taken;
    bit aborted;
    int waited;
    while (read_channel_busy) @(posedge ctrl_clk);
    read_channel_busy = 1'b1;
    completed = 1'b0;
    aborted = 1'b0;
    response = 2'b11;
    data = '0;
    taken_edge = 0;
    address_taken = 1'b0;
    waited = 0;

    // present the address
    ctrl_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random_word());
    while (!address_taken && !aborted) begin
      @(posedge ctrl_clk);
      if (!ctrl_rst_n) aborted = 1'b1;
      else if (s_axi_arready) address_taken = 1'b1;
      if (address_taken) taken_edge = ctrl_edge_now();
      waited++;
      if (waited > AXI_TIMEOUT) fatal($sformatf("read of %h not taken", address));
      #(ctrl_drive);
      s_axi_arvalid = !(address_taken || aborted);
    end

    // wait for the data
    if (!aborted) begin
      repeat (response_delay_limit > 0 ? random_below(response_delay_limit + 1) : 0) ctrl_step();
      s_axi_rready = 1'b1;
      waited = 0;
      while (!completed && !aborted) begin
        @(posedge ctrl_clk);
        if (!ctrl_rst_n) aborted = 1'b1;
        else if (s_axi_rvalid) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
          completed = 1'b1;
        end
        waited++;
        if (waited > AXI_TIMEOUT) fatal($sformatf("no read data for %h", address));
        #(ctrl_drive);
      end
      s_axi_rready = 1'b0;
    end
    read_channel_busy = 1'b0;
  endtask

  // Draw one address of the register map.
  function automatic logic [11:0] random_register();
    logic [11:0] mapped [20];
    mapped = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
               12'h02C, 12'h030, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C};
    return mapped[random_below(20)];
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;
    longint taken_edge;
    axi_write(address, data, 4'hF, response, completed, taken_edge);
    if (!completed) fail($sformatf("write of %h to %h lost", data, address));
    else if (response != OKAY) fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic write_bytes(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    bit completed;
    longint taken_edge;
    axi_write(address, data, strobe, response, completed, taken_edge);
    if (!completed) fail($sformatf("write of %h to %h lost", data, address));
    else if (response != OKAY) fail($sformatf("write of %h to %h with strobes %b answered %b", data, address, strobe, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    longint taken_edge;
    axi_read(address, data, response, completed, taken_edge);
    if (!completed) fail($sformatf("read of %h lost", address));
    else if (response != OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", label, value, expected));
  endtask

  task automatic wait_ctrl_cycles(input int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  // monitor state
  // A ctrl_clk edge at the very time that ctrl_rst_n changes may fall on
  // either side of the change, so the check leaves it out of the reset.
  real ctrl_fall_time = 0.0;
  real ctrl_rise_time = -1.0;
  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;
  logic held_bvalid = 1'b0;
  logic [1:0] held_bresp = '0;
  logic held_rvalid = 1'b0;
  logic [33:0] held_read = '0;

  function automatic void drive_ctrl_reset(input logic level);
    if (level) ctrl_rise_time = $realtime;
    else ctrl_fall_time = $realtime;
    ctrl_rst_n = level;
  endfunction

  function automatic void clear_axi_monitor();
    write_addresses = 0;
    write_data = 0;
    write_responses = 0;
    read_addresses = 0;
    read_responses = 0;
    held_bvalid = 1'b0;
    held_rvalid = 1'b0;
  endfunction

  function automatic void check_axi(input longint edge_number);
    bit after_reset;
    longint since_rise;
    int writes_open;
    since_rise = longint'($floor(($realtime - ctrl_rise_time) / ctrl_period + 0.001)) + 1;
    after_reset = ctrl_rst_n ? since_rise <= 2 : ctrl_fall_time < $realtime;

    // check ready outputs in reset and for two edges after it
    if (after_reset) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready high at ctrl edge %0d, in or just after a ctrl reset (aw %b w %b ar %b)",
                       edge_number, s_axi_awready, s_axi_wready, s_axi_arready));
      clear_axi_monitor();
      return;
    end
    if (!ctrl_rst_n) begin
      clear_axi_monitor();
      return;
    end

    // check for unknown outputs
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail($sformatf("AXI handshake outputs unknown at ctrl edge %0d", edge_number));
    if (s_axi_bvalid && $isunknown(s_axi_bresp)) fail("bresp unknown");
    if (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp})) fail("rdata or rresp unknown");

    // check responses against open requests
    if (s_axi_awvalid && s_axi_awready) write_addresses++;
    if (s_axi_wvalid && s_axi_wready) write_data++;
    writes_open = (write_addresses < write_data ? write_addresses : write_data) - write_responses;
    if (s_axi_bvalid && writes_open <= 0 && !(s_axi_awvalid && s_axi_awready))
      fail($sformatf("bvalid without an open write at ctrl edge %0d", edge_number));
    if (s_axi_rvalid && read_addresses - read_responses <= 0)
      fail($sformatf("rvalid without an open read at ctrl edge %0d", edge_number));
    if (s_axi_arvalid && s_axi_arready) read_addresses++;

    // check that responses hold until they are taken
    if (held_bvalid && (!s_axi_bvalid || s_axi_bresp !== held_bresp))
      fail("write response changed before bready");
    if (held_rvalid && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== held_read))
      fail("read data changed before rready");
    held_bvalid = s_axi_bvalid && !s_axi_bready;
    held_bresp = s_axi_bresp;
    held_rvalid = s_axi_rvalid && !s_axi_rready;
    held_read = {s_axi_rresp, s_axi_rdata};
    if (s_axi_bvalid && s_axi_bready) write_responses++;
    if (s_axi_rvalid && s_axi_rready) read_responses++;
  endfunction

  initial begin : axi_monitor
    longint edge_number;
    forever begin
      @(posedge ctrl_clk);
      edge_number = ctrl_edge_now();
      if (edge_number >= 6) check_axi(edge_number);
    end
  end

  // parameters and apply

  logic [31:0] pending_parameters [9];
  logic [31:0] model_parameters [9];
  logic [31:0] staged_parameters [9];
  logic [4:0] expected_errors = '0;

  task automatic wait_apply_done();
    logic [31:0] status;
    int reads;
    reads = 0;
    status = STATUS_APPLY_BUSY;
    while (status[0]) begin
      read_register(ADDRESS_STATUS, status);
      reads++;
      if (reads > 40) fatal("STATUS.APPLY_BUSY stays 1");
    end
  endtask

  // Write staged_parameters and apply them. The core holds them once
  // APPLY_BUSY reads 0.
  task automatic apply_staged(input bit clear_errors);
    for (int index = 0; index < 9; index++)
      write_register(ADDRESS_INTERVAL + 12'(4 * index), staged_parameters[index]);
    write_register(ADDRESS_CONTROL, {30'b0, clear_errors, 1'b1});
    wait_apply_done();
    for (int index = 0; index < 9; index++)
      pending_parameters[index] = staged_parameters[index] & PARAMETER_MASKS[index];
    if (clear_errors) expected_errors = '0;
  endtask

  function automatic void stage_reset_parameters();
    for (int index = 0; index < 9; index++) staged_parameters[index] = RESET_PARAMETERS[index];
  endfunction

  // test case files

  logic [31:0] case_meta [0:17];
  logic [127:0] case_particles [0:1023];
  logic [127:0] case_unload [0:1023];
  logic [31:0] frame_parameters [0:8];
  logic [127:0] frame_evidence [0:127];
  logic [127:0] frame_records [0:511];
  logic [127:0] frame_exits [0:4095];
  logic [127:0] frame_status [0:0];
  string case_name = "";
  int case_frames = 0;
  int case_beats = 0;
  int case_frames_before = 0;

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fatal({"cannot read test case file ", path});
    else $fclose(handle);
  endfunction

  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "meta.hex"});
    require_file({folder, "particles.hex"});
    require_file({folder, "unload.hex"});
    for (int index = 0; index < 18; index++) case_meta[index] = '0;
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "particles.hex"}, case_particles);
    $readmemh({folder, "unload.hex"}, case_unload);
    case_name = name;
    case_frames = int'(case_meta[0]);
    case_beats = int'(case_meta[1]);
    if (case_frames < 1 || case_frames > 16 || case_beats > 1024)
      fatal($sformatf("case %s has %0d frames and %0d beats", name, case_frames, case_beats));
    note($sformatf("case %s: %0d particle beats, %0d frames", name, case_beats, case_frames));
  endtask

  task automatic read_frame(input int frame);
    string prefix;
    prefix = $sformatf("tests/cases/%s/frame%0d_", case_name, frame);
    require_file({prefix, "params.hex"});
    require_file({prefix, "evidence.hex"});
    require_file({prefix, "records.hex"});
    require_file({prefix, "exits.hex"});
    require_file({prefix, "status.hex"});
    $readmemh({prefix, "params.hex"}, frame_parameters);
    $readmemh({prefix, "evidence.hex"}, frame_evidence);
    $readmemh({prefix, "records.hex"}, frame_records);
    $readmemh({prefix, "exits.hex"}, frame_exits);
    $readmemh({prefix, "status.hex"}, frame_status);
    for (int index = 0; index < 9; index++) staged_parameters[index] = frame_parameters[index];
    for (int index = 0; index < 128; index++) model_evidence[index] = frame_evidence[index];
  endtask

  // reference model of one frame

  logic [31:0] model_slots [0:4095];
  int model_loaded = 0;
  logic [127:0] model_evidence [0:127];
  int prior_table [0:255];

  logic [127:0] expected_records [0:511];
  logic [127:0] expected_exits [$];
  logic [127:0] expected_status;
  logic [127:0] seen_records [0:511];
  logic [127:0] seen_exits [$];
  logic [127:0] seen_status;
  longint seen_first_record_edge = 0;
  longint seen_status_edge = 0;

  function automatic void build_prior_table();
    for (int index = 0; index < 256; index++)
      prior_table[index] = $rtoi($floor(1024.0 * $ln((index + 1) / 16.0) / $ln(2.0) + 1.0e-9));
  endfunction

  function automatic logic [31:0] move_particle(input logic [31:0] particle, input int target_x, input int target_y);
    logic [31:0] moved;
    logic [31:0] x_bits;
    logic [31:0] y_bits;
    x_bits = target_x;
    y_bits = target_y;
    moved = particle;
    moved[5:0] = x_bits[9:4];
    moved[14:11] = x_bits[3:0];
    moved[10:6] = y_bits[8:4];
    moved[18:15] = y_bits[3:0];
    return moved;
  endfunction

  // Predict and fuse the model's resident slots with model_parameters and
  // model_evidence, and set the expected results of the frame.
  function automatic void model_frame(input int frame_number);
    int mass [0:2047];
    logic [15:0] noise [0:3];
    logic [15:0] state;
    logic [31:0] particle;
    logic [31:0] moved;
    logic [31:0] tile_x;
    logic [31:0] tile_y;
    logic [31:0] slot_bits;
    logic [31:0] record_bits;
    logic [127:0] payload;
    int interval;
    int offset_x;
    int offset_y;
    int target_x;
    int target_y;
    int bank;
    int cell_number;
    int index;
    int sum;
    int exits;
    int live;

    // load noise states and clear the mass
    for (int word = 0; word < 2048; word++) mass[word] = 0;
    for (int sram = 0; sram < 4; sram++) noise[sram] = model_parameters[5 + sram][15:0];
    interval = int'(model_parameters[0][7:0]);
    offset_x = int'($signed(model_parameters[1][7:0]));
    offset_y = int'($signed(model_parameters[2][7:0]));
    expected_exits.delete();
    exits = 0;

    // move every loaded slot
    for (int slot = 0; slot < model_loaded; slot++) begin
      particle = model_slots[slot];
      bank = (slot >> 2) & 3;
      state = noise[bank];
      noise[bank] = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      if (particle[31:28] != 4'd0) begin
        target_x = int'({particle[5:0], particle[14:11]}) + offset_x
                 + ((int'($signed(particle[23:19])) * interval) >>> 4) + int'($signed(state[1:0]));
        target_y = int'({particle[10:6], particle[18:15]}) + offset_y
                 + ((int'($signed(particle[27:24])) * interval) >>> 4) + int'($signed(state[3:2]));
        moved = move_particle(particle, target_x, target_y);
        if (target_x < 0 || target_x > 1023 || target_y < 0 || target_y > 511) begin
          tile_x = target_x >>> 10;
          tile_y = target_y >>> 9;
          slot_bits = slot;
          payload = '0;
          payload[31:0] = moved;
          payload[33:32] = tile_x[1:0];
          payload[35:34] = tile_y[1:0];
          payload[47:36] = slot_bits[11:0];
          expected_exits.push_back(payload);
          model_slots[slot] = '0;
          exits++;
        end else begin
          model_slots[slot] = moved;
          cell_number = int'(moved[10:0]);
          mass[cell_number] += int'(particle[31:28]);
        end
      end
    end

    // fuse every cell
    for (int record = 0; record < 512; record++) begin
      payload = '0;
      for (int lane = 0; lane < 4; lane++) begin
        cell_number = 4 * record + lane;
        index = mass[cell_number] > 255 ? 255 : mass[cell_number];
        sum = prior_table[index] + int'($signed(model_evidence[cell_number / 16][8 * (cell_number % 16) +: 8])) * 128;
        if (sum > 12288) sum = 12288;
        if (sum < -12288) sum = -12288;
        record_bits = sum;
        slot_bits = mass[cell_number];
        payload[32 * lane +: 32] = {record_bits[15:0], slot_bits[15:0]};
      end
      expected_records[record] = payload;
    end

    // count live slots and build the status
    live = 0;
    for (int slot = 0; slot < model_loaded; slot++)
      if (model_slots[slot][31:28] != 4'd0) live++;
    expected_status = '0;
    expected_status[15:0] = 16'(frame_number);
    expected_status[31:16] = 16'(model_loaded);
    expected_status[47:32] = 16'(live);
    expected_status[63:48] = 16'(exits);
    expected_status[68:64] = expected_errors;
  endfunction

  function automatic void expect_case_frame(input int frame);
    for (int record = 0; record < 512; record++) expected_records[record] = frame_records[record];
    expected_exits.delete();
    for (int index = 0; index < int'(case_meta[2 + frame]); index++) expected_exits.push_back(frame_exits[index]);
    expected_status = frame_status[0];
    expected_status[15:0] = frame_status[0][15:0] + 16'(case_frames_before);
    expected_status[68:64] = expected_errors;
  endfunction

  function automatic string describe_records(input int record, input logic [127:0] seen, input logic [127:0] expected);
    string text;
    text = $sformatf("record beat %0d (cells %0d to %0d):", record, 4 * record, 4 * record + 3);
    for (int lane = 0; lane < 4; lane++)
      if (seen[32 * lane +: 32] !== expected[32 * lane +: 32])
        text = {text, $sformatf(" cell %0d log-odds %0d mass %0d, expected %0d and %0d", 4 * record + lane,
                                $signed(seen[32 * lane + 16 +: 16]), seen[32 * lane +: 16],
                                $signed(expected[32 * lane + 16 +: 16]), expected[32 * lane +: 16])};
    return text;
  endfunction

  // Compare the collected frame with the expected one, the exits as a set.
  function automatic int compare_frame(input string label, input bit report);
    logic [127:0] seen_sorted [$];
    logic [127:0] expected_sorted [$];
    int mismatches;
    int reported;
    mismatches = 0;
    reported = 0;
    seen_sorted = seen_exits;
    expected_sorted = expected_exits;
    seen_sorted.sort();
    expected_sorted.sort();
    if (seen_sorted.size() != expected_sorted.size()) begin
      mismatches++;
      if (report) fail($sformatf("%s: %0d exits, expected %0d", label, seen_sorted.size(), expected_sorted.size()));
    end else begin
      for (int index = 0; index < seen_sorted.size(); index++)
        if (seen_sorted[index] !== expected_sorted[index]) begin
          mismatches++;
          if (report && reported < 3) begin
            fail($sformatf("%s: exit set differs at sorted entry %0d: %h, expected %h", label, index,
                           seen_sorted[index], expected_sorted[index]));
            reported++;
          end
        end
    end
    reported = 0;
    for (int record = 0; record < 512; record++)
      if (seen_records[record] !== expected_records[record]) begin
        mismatches++;
        if (report && reported < 3) begin
          fail({label, ": ", describe_records(record, seen_records[record], expected_records[record])});
          reported++;
        end
      end
    if (seen_status !== expected_status) begin
      mismatches++;
      if (report) fail($sformatf("%s: status %h, expected %h", label, seen_status, expected_status));
    end
    if (report && mismatches > 0) fail($sformatf("%s: %0d mismatches in all", label, mismatches));
    return mismatches;
  endfunction

  // chain sequences

  int result_timeout = 6000;

  function automatic void send_tile_clear();
    void'(queue_beat(KIND_TILE_CLEAR, random_data()));
    model_loaded = 0;
  endfunction

  function automatic void send_particle_beat(input logic [127:0] data);
    void'(queue_beat(KIND_PARTICLES, data));
    for (int lane = 0; lane < 4; lane++) model_slots[model_loaded + lane] = data[32 * lane +: 32];
    model_loaded += 4;
  endfunction

  function automatic void send_case_particles(input int first, input int count);
    for (int beat = first; beat < first + count; beat++) send_particle_beat(case_particles[beat]);
  endfunction

  function automatic void send_evidence(input int first, input int count);
    for (int beat = first; beat < first + count; beat++) void'(queue_beat(KIND_EVIDENCE, model_evidence[beat]));
  endfunction

  function automatic void random_evidence();
    for (int beat = 0; beat < 128; beat++) model_evidence[beat] = random_data();
  endfunction

  task automatic start_frame(output longint start_edge);
    int number;
    number = queue_beat(KIND_FRAME_START, random_data());
    for (int index = 0; index < 9; index++) model_parameters[index] = pending_parameters[index];
    wait_sampled(number, start_edge);
  endtask

  task automatic collect_frame(input string label);
    result_t result;
    int records;
    bit done;
    records = 0;
    done = 1'b0;
    seen_exits.delete();
    while (!done) begin
      next_result(result, result_timeout, label);
      case (result.kind)
        RESULT_EXIT:
          seen_exits.push_back(result.data);
        RESULT_RECORDS: begin
          if (records == 0) seen_first_record_edge = result.edge_number;
          if (records < 512) seen_records[records] = result.data;
          records++;
        end
        RESULT_STATUS: begin
          seen_status = result.data;
          seen_status_edge = result.edge_number;
          done = 1'b1;
        end
        default:
          fail($sformatf("%s: unloaded result inside a frame", label));
      endcase
    end
    frames_completed++;
  endtask

  task automatic unload_and_compare(input string label, input bit from_case);
    result_t result;
    logic [127:0] expected;
    int beats;
    int reported;
    beats = model_loaded / 4;
    reported = 0;
    void'(queue_beat(KIND_UNLOAD, random_data()));
    for (int beat = 0; beat < beats; beat++) begin
      next_result(result, result_timeout, {label, " unloaded beats"});
      if (from_case) begin
        expected = case_unload[beat];
      end else begin
        for (int lane = 0; lane < 4; lane++)
          expected[32 * lane +: 32] = model_slots[4 * beat + lane][31:28] == 4'd0 ? 32'd0 : model_slots[4 * beat + lane];
      end
      if (result.kind != RESULT_UNLOADED) begin
        fail($sformatf("%s: result of kind %0d during unload", label, result.kind));
      end else if (result.data !== expected && reported < 3) begin
        fail($sformatf("%s: unloaded beat %0d is %h, expected %h", label, beat, result.data, expected));
        reported++;
      end
    end
    note($sformatf("%s: %0d unloaded beats compared", label, beats));
  endtask

  // Run frame f of the current case on the resident tile and compare it.
  task automatic run_case_frame(input int frame, output longint start_edge);
    string label;
    label = $sformatf("%s frame %0d", case_name, frame);
    read_frame(frame);
    note($sformatf("%s: apply, 128 evidence beats, frame start", label));
    apply_staged(1'b0);
    send_evidence(0, 128);
    start_frame(start_edge);
    collect_frame(label);
    expect_case_frame(frame);
    if (compare_frame(label, 1'b1) == 0)
      note($sformatf("%s: %0d exits, 512 record beats and status match", label, seen_exits.size()));
  endtask

  task automatic load_case_tile();
    note($sformatf("%s: tile clear and %0d particle beats", case_name, case_beats));
    send_tile_clear();
    send_case_particles(0, case_beats);
    case_frames_before = frames_completed;
  endtask

  task automatic run_model_frame(input string label);
    longint start_edge;
    start_frame(start_edge);
    model_frame(frames_completed + 1);
    collect_frame(label);
    if (compare_frame(label, 1'b1) == 0)
      note($sformatf("%s: %0d exits, 512 record beats and status match the model", label, seen_exits.size()));
  endtask

  // resets

  real sweep_end_time = 0.0;

  // The sweep after a core reset ends at the 131st core_clk edge after the pin rises.
  function automatic void forget_core_state();
    sweep_end_time = $realtime + (SWEEP_CYCLES + 3) * core_period;
    frames_completed = 0;
    expected_errors = '0;
    model_loaded = 0;
    result_queue.delete();
    for (int index = 0; index < 9; index++) pending_parameters[index] = RESET_PARAMETERS[index];
  endfunction

  longint core_reset_fall_ctrl_edge = 0;
  longint ctrl_release_edge = 0;

  // Wait on core_clk until a reset that fell after the given edges has been
  // held for the minimum number of edges of both clocks.
  task automatic hold_reset_on_core(input longint core_fall_edge, input longint ctrl_fall_edge);
    while (core_edges_passed() < core_fall_edge + CORE_RESET_CYCLES || ctrl_edges_passed() < ctrl_fall_edge + CTRL_RESET_CYCLES)
      @(posedge core_clk);
  endtask

  // Hold core_rst_n low for the minimum length. The beat queued for the
  // second edge after the release must be dropped and the one for the third
  // edge taken.
  task automatic pulse_core_reset(input beat_t dropped_beat, input beat_t first_beat);
    longint core_fall_edge;
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    core_fall_edge = core_edges_passed();
    core_reset_fall_ctrl_edge = ctrl_edges_passed() + 1;
    hold_reset_on_core(core_fall_edge, core_reset_fall_ctrl_edge - 1);
    #(core_drive);
    core_rst_n = 1'b1;
    forget_core_state();
    @(posedge core_clk);
    void'(queue_raw(dropped_beat));
    @(posedge core_clk);
    void'(queue_raw(first_beat));
  endtask

  task automatic pulse_ctrl_reset();
    longint core_fall_edge;
    longint ctrl_fall_edge;
    @(posedge ctrl_clk);
    #(ctrl_drive);
    drive_ctrl_reset(1'b0);
    core_fall_edge = core_edges_passed();
    ctrl_fall_edge = ctrl_edges_passed();
    while (ctrl_edges_passed() < ctrl_fall_edge + CTRL_RESET_CYCLES || core_edges_passed() < core_fall_edge + CORE_RESET_CYCLES)
      @(posedge ctrl_clk);
    #(ctrl_drive);
    drive_ctrl_reset(1'b1);
    ctrl_release_edge = ctrl_edges_passed() + 1;
  endtask

  // Queue the beats for the second and third core_clk edges after a release
  // in the background, so that a read can meet the third ctrl_clk edge.
  task automatic queue_after_release(input beat_t dropped_beat, input beat_t first_beat);
    fork
      begin
        @(posedge core_clk);
        void'(queue_raw(dropped_beat));
        @(posedge core_clk);
        void'(queue_raw(first_beat));
      end
    join_none
  endtask

  task automatic pulse_both_resets(input beat_t dropped_beat, input beat_t first_beat);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    drive_ctrl_reset(1'b0);
    hold_reset_on_core(core_edges_passed(), ctrl_edges_passed());
    #(core_drive);
    core_rst_n = 1'b1;
    drive_ctrl_reset(1'b1);
    ctrl_release_edge = ctrl_edges_passed() + 1;
    forget_core_state();
    queue_after_release(dropped_beat, first_beat);
  endtask

  // Present a read so that it is valid at the third ctrl_clk edge after the
  // release, the first edge at which a request is taken.
  task automatic read_after_ctrl_reset(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    longint taken_edge;
    if (ctrl_edges_passed() > ctrl_release_edge) fatal("the first read after the ctrl reset comes too late");
    while (ctrl_edges_passed() < ctrl_release_edge) @(posedge ctrl_clk);
    axi_read(address, value, response, completed, taken_edge);
    if (!completed) fail({label, ": read after the ctrl reset lost"});
    else if (response != OKAY || value !== expected)
      fail($sformatf("%s: first read after the ctrl reset returned %h (%b), expected %h", label, value, response, expected));
    else if (taken_edge != ctrl_release_edge + 2)
      fail($sformatf("%s: first read after the ctrl reset taken at ctrl edge %0d after the release, expected 3", label,
                     taken_edge - ctrl_release_edge + 1));
    else note($sformatf("%s read valid from ctrl edge 3 after the release, taken at edge %0d", label,
                        taken_edge - ctrl_release_edge + 1));
  endtask

  function automatic beat_t foreign_valid_beat();
    beat_t beat;
    beat = foreign_beat();
    beat.valid = 1'b1;
    if (!beat.tag[4] && beat.tag[7:5] == OWN_ID) beat.tag[7:5] = OWN_ID ^ 3'd2;
    return beat;
  endfunction

  task automatic power_on();
    core_rst_n = 1'b0;
    drive_ctrl_reset(1'b0);
    repeat (24) @(posedge core_clk);
    hold_reset_on_core(0, 0);
    #(core_drive);
    core_rst_n = 1'b1;
    drive_ctrl_reset(1'b1);
    forget_core_state();
    repeat (8) @(posedge core_clk);
  endtask

  // register checks

  task automatic read_identity();
    logic [31:0] value;
    read_register(ADDRESS_ID, value);
    lanes = int'(value[11:8]);
    if (value[31:16] !== 16'h4F47 || value[15:12] != 4'd0 || value[7:3] != 5'd0 || value[2:0] !== OWN_ID)
      fail($sformatf("ID reads %h", value));
    if (lanes < 2 || lanes > 4) fatal($sformatf("ID shows %0d lanes", lanes));
    note($sformatf("ID %h, %0d lanes", value, lanes));
  endtask

  // Wait until a snapshot shows the state at the call and the end of any
  // sweep. A change in the core reaches the snapshot within one handshake
  // round and one crossing, about 8 core_clk and 11 ctrl_clk cycles.
  task automatic wait_snapshot();
    longint call_core_edge;
    real sweep_seen_time;
    call_core_edge = core_edges_passed();
    sweep_seen_time = sweep_end_time + 10.0 * core_period + 14.0 * ctrl_period;
    wait_ctrl_cycles(SNAPSHOT_WAIT);
    while (core_edges_passed() < call_core_edge + SNAPSHOT_WAIT || $realtime < sweep_seen_time) @(posedge ctrl_clk);
  endtask

  task automatic check_parameter_registers(input logic [31:0] expected [9], input string label);
    for (int index = 0; index < 9; index++)
      expect_register(ADDRESS_INTERVAL + 12'(4 * index), expected[index] & PARAMETER_MASKS[index],
                      {label, " ", PARAMETER_NAMES[index]});
  endtask

  task automatic check_status_registers(input logic [2:0] phase);
    expect_register(ADDRESS_PHASE, {29'b0, phase}, "PHASE");
    expect_register(ADDRESS_FRAME_COUNT, {16'b0, seen_status[15:0]}, "FRAME_COUNT");
    expect_register(ADDRESS_LOADED_COUNT, {19'b0, seen_status[28:16]}, "LOADED_COUNT");
    expect_register(ADDRESS_LIVE_COUNT, {19'b0, seen_status[44:32]}, "LIVE_COUNT");
    expect_register(ADDRESS_EXIT_COUNT, {19'b0, seen_status[60:48]}, "EXIT_COUNT");
    expect_register(ADDRESS_ERRORS, {27'b0, seen_status[68:64]}, "ERRORS");
    expect_register(ADDRESS_EVIDENCE_COUNT, 32'd0, "EVIDENCE_COUNT");
  endtask

  // runs

  task automatic test_smoke();
    longint start_edge;
    read_case("smoke");
    load_case_tile();
    run_case_frame(0, start_edge);
    unload_and_compare("smoke unload", 1'b1);
  endtask

  task automatic test_workload_throughput();
    longint start_edge;
    int tile_cycles;
    int bound;
    read_case("workload_a");
    slot_percent = 100;
    load_case_tile();
    run_case_frame(0, start_edge);
    tile_cycles = int'(seen_first_record_edge - start_edge);
    bound = 700 + 6800 / lanes;
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE lanes %0d", lanes);
    if (tile_cycles > bound) fail($sformatf("tile took %0d cycles, more than %0d", tile_cycles, bound));
    else note($sformatf("tile took %0d cycles, bound %0d", tile_cycles, bound));
    unload_and_compare("workload_a unload", 1'b1);
  endtask

  task automatic test_workload_two_frames();
    longint start_edge;
    logic [31:0] phase;
    read_case("workload_b");
    slot_percent = 100;
    load_case_tile();

    // frame 0, with frame 1's parameters applied during its predict
    read_frame(0);
    note("workload_b frame 0: apply, 128 evidence beats, frame start");
    apply_staged(1'b0);
    send_evidence(0, 128);
    start_frame(start_edge);
    fork
      collect_frame("workload_b frame 0");
      begin
        wait_core_cycles(40);
        read_frame(1);
        note("workload_b: frame 1 parameters written and applied during frame 0");
        apply_staged(1'b0);
        read_register(ADDRESS_PHASE, phase);
        if (phase[2:0] != PHASE_PREDICT) fail($sformatf("PHASE reads %0d after the apply, expected predict", phase));
      end
    join
    read_frame(0);
    expect_case_frame(0);
    if (compare_frame("workload_b frame 0", 1'b1) == 0)
      note($sformatf("workload_b frame 0: %0d exits, records and status match", seen_exits.size()));
    if (seen_first_record_edge - start_edge > 700 + 6800 / lanes)
      fail($sformatf("frame 0 took %0d cycles", seen_first_record_edge - start_edge));

    // frame 1 with the pending set
    read_frame(1);
    send_evidence(0, 128);
    note("workload_b frame 1: 128 evidence beats, frame start");
    start_frame(start_edge);
    collect_frame("workload_b frame 1");
    expect_case_frame(1);
    if (compare_frame("workload_b frame 1", 1'b1) == 0)
      note($sformatf("workload_b frame 1: %0d exits, records and status match", seen_exits.size()));
    unload_and_compare("workload_b unload", 1'b1);
  endtask

  // Send one evidence beat in each slot around the end of send. While send
  // lasts the beat is ignored with ERRORS.PHASE. Once send has ended it is
  // beat 0 of the next frame, which must use it. It is never refused as a
  // 129th beat, because the evidence count returns to 0 as send ends.
  task automatic test_evidence_turn();
    longint start_edge;
    int frame_slots;
    int number;
    int first_taken;
    bit taken;
    string label;
    logic [31:0] errors;
    logic [31:0] count;
    logic [127:0] turn_beat;
    slot_percent = 100;

    // measure the slot of the status beat on an empty tile
    send_tile_clear();
    wait_queue_empty();
    wait_core_cycles(SWEEP_CYCLES + 20);
    random_evidence();
    send_evidence(0, 128);
    start_frame(start_edge);
    model_frame(frames_completed + 1);
    collect_frame("evidence turn timing frame");
    void'(compare_frame("evidence turn timing frame", 1'b1));
    frame_slots = int'(seen_status_edge - 3 - start_edge);
    note($sformatf("the status beat takes the slot sampled %0d cycles after the frame start", frame_slots));

    // put the beat at each distance from the slot of the status beat
    first_taken = 99;
    for (int distance = -1; distance <= 3; distance++) begin
      label = $sformatf("evidence beat %0d slots after the status slot", distance);
      send_tile_clear();
      wait_queue_empty();
      wait_core_cycles(SWEEP_CYCLES + 20);
      random_evidence();
      send_evidence(0, 128);
      number = queue_beat(KIND_FRAME_START, random_data());
      for (int slot = 1; slot < frame_slots + distance; slot++) void'(queue_beat(KIND_SLOT, random_data()));
      turn_beat = random_data();
      void'(queue_beat(KIND_EVIDENCE, turn_beat));
      for (int index = 0; index < 9; index++) model_parameters[index] = pending_parameters[index];
      wait_sampled(number, start_edge);
      model_frame(frames_completed + 1);
      collect_frame(label);
      void'(compare_frame(label, 1'b1));
      if (seen_status_edge - 3 - start_edge != longint'(frame_slots))
        fail($sformatf("%s: the status beat moved to the slot sampled %0d cycles after the frame start", label,
                       seen_status_edge - 3 - start_edge));
      wait_queue_empty();
      wait_snapshot();
      read_register(ADDRESS_ERRORS, errors);
      read_register(ADDRESS_EVIDENCE_COUNT, count);

      // check the outcome
      taken = 1'b0;
      if (errors[4:0] == ERROR_PHASE && count == 32'd0) begin
        if (first_taken <= distance) fail($sformatf("%s: ignored, but taken at distance %0d", label, first_taken));
        else note($sformatf("%s: ignored with ERRORS.PHASE", label));
      end else if (errors[4:0] == 5'd0 && count == 32'd1) begin
        taken = 1'b1;
        if (first_taken > distance) first_taken = distance;
        note($sformatf("%s: taken as beat 0", label));
      end else begin
        fail($sformatf("%s: ERRORS %b and EVIDENCE_COUNT %0d, neither ignored with PHASE nor taken as beat 0", label,
                       errors[4:0], count));
      end

      // use the beat that was taken last as beat 0 of a frame
      if (taken && distance == 3) begin
        random_evidence();
        model_evidence[0] = turn_beat;
        send_evidence(1, 127);
        run_model_frame({label, ", next frame"});
      end
      if (errors[4:0] != 5'd0) begin
        stage_reset_parameters();
        apply_staged(1'b1);
      end
    end
    if (first_taken == 99) fail("no evidence beat after the end of send was taken");
    if (first_taken == -1) fail("an evidence beat ahead of the status slot was taken");
  endtask

  task automatic test_case_run(input string name, input int slots);
    longint start_edge;
    read_case(name);
    slot_percent = slots;
    load_case_tile();
    for (int frame = 0; frame < case_frames; frame++) run_case_frame(frame, start_edge);
    unload_and_compare({name, " unload"}, 1'b1);
  endtask

  // Load particles that do not move so that cell c ends the frame with a mass
  // of c, for c up to 255, which reads every entry of the prior table. The
  // evidence of those cells is 0, so their log-odds are the table itself.
  task automatic prior_table_frame();
    logic [31:0] particles [$];
    logic [31:0] particle;
    logic [31:0] swap;
    logic [127:0] data;
    int left;
    int weight;
    int other;

    // split each mass into weights of at most 15
    for (int cell_number = 0; cell_number < 256; cell_number++) begin
      left = cell_number;
      while (left > 0) begin
        weight = left > 15 ? 15 : left;
        left -= weight;
        particle = random_word();
        particle[10:0] = 11'(cell_number);
        particle[27:19] = '0;
        particle[31:28] = 4'(weight);
        particles.push_back(particle);
      end
    end
    while (particles.size() % 4 != 0) particles.push_back(32'h0);

    // shuffle the slots so that the lanes meet on the banks
    for (int index = particles.size() - 1; index > 0; index--) begin
      other = random_below(index + 1);
      swap = particles[index];
      particles[index] = particles[other];
      particles[other] = swap;
    end

    note($sformatf("prior table frame: %0d particles give cell c a mass of c for c below 256", particles.size()));
    stage_reset_parameters();
    for (int index = 5; index < 9; index++) staged_parameters[index] = 32'h0;
    staged_parameters[1] = 32'h0;
    staged_parameters[2] = 32'h0;
    apply_staged(1'b0);
    send_tile_clear();
    for (int beat = 0; beat < particles.size() / 4; beat++) begin
      for (int lane = 0; lane < 4; lane++) data[32 * lane +: 32] = particles[4 * beat + lane];
      send_particle_beat(data);
    end
    random_evidence();
    for (int beat = 0; beat < 16; beat++) model_evidence[beat] = '0;
    send_evidence(0, 128);
    run_model_frame("prior table frame");
  endtask

  task automatic test_exit_flood();
    longint start_edge;
    read_case("exit_all");
    slot_percent = 100;
    load_case_tile();
    hold_back = 1'b1;
    note("slot beats held back for stretches of 100 to 400 cycles");
    run_case_frame(0, start_edge);
    hold_back = 1'b0;
    unload_and_compare("exit_all unload", 1'b1);
  endtask

  task automatic test_reload();
    longint start_edge;
    read_case("reload_a");
    slot_percent = 80;
    load_case_tile();
    run_case_frame(0, start_edge);
    read_case("reload_b");
    load_case_tile();
    run_case_frame(0, start_edge);
    unload_and_compare("reload_b unload", 1'b1);
  endtask

  // STATUS reads taken around a core reset
  longint status_edges [$];
  logic [31:0] status_values [$];

  // Tell whether every STATUS read from the last one at or before an edge to
  // the first one at or after it showed CORE_RESET.
  function automatic bit core_reset_shown_at(input longint edge_number);
    bit earlier;
    bit later;
    earlier = 1'b0;
    later = 1'b0;
    for (int index = 0; index < status_edges.size(); index++) begin
      if (status_edges[index] <= edge_number) earlier = status_values[index][1];
      if (status_edges[index] >= edge_number && !later) begin
        later = 1'b1;
        if (!status_values[index][1]) earlier = 1'b0;
      end
    end
    return earlier && later;
  endfunction

  // Pulse core_rst_n with one apply offset from its start by a number of ctrl
  // cycles and one inside it, then check STATUS and the refusals.
  task automatic core_reset_with_applies(input int apply_offset, input beat_t first_beat);
    int shown;
    logic [1:0] around_response;
    logic [1:0] probe_response;
    bit completed;
    bit polling;
    longint around_edge;
    longint probe_edge;
    status_edges.delete();
    status_values.delete();
    polling = 1'b1;
    fork
      begin
        if (apply_offset < 0) wait_ctrl_cycles(-apply_offset);
        pulse_core_reset(foreign_valid_beat(), first_beat);
      end
      begin
        if (apply_offset > 0) wait_ctrl_cycles(apply_offset);
        axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, around_response, completed, around_edge);
        while (core_rst_n || ctrl_edges_passed() < core_reset_fall_ctrl_edge + 3) @(posedge ctrl_clk);
        axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, probe_response, completed, probe_edge);
        wait_ctrl_cycles(24);
        polling = 1'b0;
      end
      begin
        logic [31:0] status;
        logic [1:0] response;
        bit read_completed;
        longint read_edge;
        while (polling) begin
          axi_read(ADDRESS_STATUS, status, response, read_completed, read_edge);
          status_edges.push_back(read_edge);
          status_values.push_back(status);
        end
      end
    join
    note($sformatf("core reset with an apply %0d ctrl cycles from its start: answered %b, apply inside it %b",
                   apply_offset, around_response, probe_response));

    // check the STATUS flag and the refusals
    shown = 0;
    for (int index = 0; index < status_values.size(); index++) if (status_values[index][1]) shown++;
    if (shown == 0) fail("STATUS.CORE_RESET never read 1 during the core reset");
    if (status_values[status_values.size() - 1] != STATUS_SNAPSHOT_VALID)
      fail($sformatf("STATUS reads %h after the core reset", status_values[status_values.size() - 1]));
    if (core_reset_shown_at(around_edge) && around_response != SLVERR)
      fail($sformatf("apply taken while STATUS.CORE_RESET read 1 answered %b", around_response));
    if (core_reset_shown_at(probe_edge) && probe_response != SLVERR)
      fail($sformatf("apply taken while STATUS.CORE_RESET read 1 answered %b", probe_response));
    wait_queue_empty();
  endtask

  // Core reset while the lanes are stalled on a full exit queue, then one at
  // every other apply offset.
  task automatic test_core_reset();
    longint start_edge;
    int first_offset;
    int offset;
    beat_t first_beat;

    // stall the lanes on exits with no slots to carry them
    read_case("exit_all");
    slot_percent = 100;
    load_case_tile();
    read_frame(0);
    apply_staged(1'b0);
    send_evidence(0, 128);
    wait_queue_empty();
    slot_percent = 0;
    note("exit_all frame start with every slot held back");
    start_frame(start_edge);
    wait_core_cycles(150 + random_below(200));

    // reset the stalled frame, then sweep the apply offset over -6 to 2
    first_offset = random_below(9);
    core_reset_with_applies(first_offset - 6, foreign_valid_beat());
    slot_percent = 60;
    read_case("smoke");
    read_frame(0);
    for (int step = 1; step < 9; step++) begin
      offset = (first_offset + step) % 9 - 6;
      if (step < 8) first_beat = foreign_valid_beat();
      else first_beat = {1'b1, OWN_ID, 1'b0, KIND_PARTICLES, case_particles[0]};
      core_reset_with_applies(offset, first_beat);
    end

    // smoke loaded from the first beat after the last reset, reset parameters
    note("smoke particles from the first beat after the reset, frame on the reset parameters");
    for (int lane = 0; lane < 4; lane++) model_slots[lane] = case_particles[0][32 * lane +: 32];
    model_loaded = 4;
    send_case_particles(1, case_beats - 1);
    send_evidence(0, 128);
    run_model_frame("smoke after the core resets");

    // full smoke frame from a tile clear
    load_case_tile();
    run_case_frame(0, start_edge);
    unload_and_compare("smoke unload", 1'b1);
  endtask

  task automatic test_ctrl_reset();
    longint start_edge;
    int reset_delay;
    int first_advance;
    int apply_advance;
    logic [31:0] value;
    logic [31:0] early_status;
    logic [31:0] early_loaded;
    logic [31:0] other_parameters [9];
    logic [127:0] candidate_records [0:511];
    logic [127:0] candidate_exits [$];
    logic [127:0] candidate_status;
    bit stop_traffic;
    int mismatches_old;
    int mismatches_new;

    read_case("smoke");
    slot_percent = 60;
    load_case_tile();
    read_frame(0);
    apply_staged(1'b0);
    send_evidence(0, 128);

    // parameters that differ from smoke's in every field
    other_parameters[0] = 32'h28;
    other_parameters[1] = 32'hF9;
    other_parameters[2] = 32'h07;
    other_parameters[3] = 32'h1000;
    other_parameters[4] = 32'hFFFF;
    for (int index = 5; index < 9; index++) begin
      value = random_word();
      other_parameters[index] = {16'b0, value[15:1], 1'b1};
    end

    reset_delay = 20 + random_below(200);
    first_advance = random_below(8);
    note($sformatf("smoke frame with eight ctrl resets from %0d ctrl cycles in, applies 0 to 7 cycles before them",
                   reset_delay));
    start_frame(start_edge);
    fork
      collect_frame("smoke frame 0 across the ctrl resets");
      for (int step = 0; step < 8; step++) begin
        apply_advance = (first_advance + step) % 8;
        stop_traffic = 1'b0;
        if (step == 0) wait_ctrl_cycles(reset_delay);

        // write another set and apply it just before the reset
        for (int index = 0; index < 9; index++)
          write_register(ADDRESS_INTERVAL + 12'(4 * index), other_parameters[index]);
        fork
          begin
            logic [1:0] response;
            bit completed;
            longint taken_edge;
            wait_ctrl_cycles(8 - apply_advance);
            axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, response, completed, taken_edge);
            if (completed) note($sformatf("apply %0d cycles before the ctrl reset answered %b", apply_advance, response));
            else note($sformatf("apply %0d cycles before the ctrl reset cut off", apply_advance));
          end
          begin
            logic [1:0] response;
            bit completed;
            longint taken_edge;
            while (!stop_traffic) begin
              if (ctrl_rst_n) axi_read(random_register(), value, response, completed, taken_edge);
              else @(posedge ctrl_clk);
            end
          end
          begin
            wait_ctrl_cycles(8);
            stop_traffic = 1'b1;
            pulse_ctrl_reset();
          end
        join
        read_after_ctrl_reset(ADDRESS_ID, {16'h4F47, 4'd0, 4'(lanes), 5'd0, OWN_ID}, "ID");

        // check reset values and the snapshot flag
        read_register(ADDRESS_LOADED_COUNT, early_loaded);
        read_register(ADDRESS_STATUS, early_status);
        if (!early_status[2] && early_loaded != 32'd0)
          fail($sformatf("LOADED_COUNT reads %0d before the first snapshot", early_loaded));
        if (early_status[1:0] != 2'b00) fail($sformatf("STATUS reads %h after the ctrl reset", early_status));
        check_parameter_registers(RESET_PARAMETERS, "after the ctrl reset");
        expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after the ctrl reset");
        wait_snapshot();
        expect_register(ADDRESS_STATUS, STATUS_SNAPSHOT_VALID, "STATUS after the ctrl reset");
        expect_register(ADDRESS_LOADED_COUNT, 32'd64, "LOADED_COUNT after the snapshot");
      end
    join
    read_frame(0);
    expect_case_frame(0);
    if (compare_frame("smoke frame 0 across the ctrl resets", 1'b1) == 0)
      note("smoke frame 0 across the ctrl resets matches");

    // next frame uses either the old pending set or the applied one
    note("frame 1 without an apply");
    random_evidence();
    send_evidence(0, 128);
    start_frame(start_edge);
    for (int slot = 0; slot < 64; slot++) model_slots[slot] = case_unload[slot / 4][32 * (slot % 4) +: 32];
    model_loaded = 64;
    for (int index = 0; index < 9; index++) model_parameters[index] = other_parameters[index] & PARAMETER_MASKS[index];
    model_frame(frames_completed + 1);
    candidate_records = expected_records;
    candidate_exits = expected_exits;
    candidate_status = expected_status;
    for (int slot = 0; slot < 64; slot++) model_slots[slot] = case_unload[slot / 4][32 * (slot % 4) +: 32];
    for (int index = 0; index < 9; index++) model_parameters[index] = pending_parameters[index];
    model_frame(frames_completed + 1);
    collect_frame("smoke frame 1 after the ctrl reset");
    mismatches_old = compare_frame("frame 1", 1'b0);
    if (mismatches_old == 0) begin
      note("frame 1 ran on the set applied before the frame, the late apply was dropped");
    end else begin
      expected_records = candidate_records;
      expected_exits = candidate_exits;
      expected_status = candidate_status;
      mismatches_new = compare_frame("frame 1", 1'b0);
      if (mismatches_new == 0) begin
        note("frame 1 ran on the apply that was in flight at the ctrl reset");
        for (int slot = 0; slot < 64; slot++) model_slots[slot] = case_unload[slot / 4][32 * (slot % 4) +: 32];
        for (int index = 0; index < 9; index++)
          model_parameters[index] = other_parameters[index] & PARAMETER_MASKS[index];
        model_frame(frames_completed);
      end else begin
        fail($sformatf("frame 1 matches neither parameter set (%0d and %0d mismatches)", mismatches_old, mismatches_new));
        void'(compare_frame("frame 1 against the late apply", 1'b1));
      end
    end
    unload_and_compare("unload after frame 1", 1'b0);
    long_ctrl_reset_with_loading();
  endtask

  // Hold ctrl_rst_n low for 150 ctrl cycles and load four particle beats in
  // its last 20. A snapshot taken while the control side is in reset would
  // show the old LOADED_COUNT after the release, so every nonzero read must
  // show the new one.
  task automatic long_ctrl_reset_with_loading();
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    longint taken_edge;
    longint fall_edge;
    longint release_edge;
    int old_loaded;
    int stale_reads;
    int reads;

    // load late in a long ctrl reset
    old_loaded = model_loaded;
    note($sformatf("ctrl reset of 150 ctrl cycles, four particle beats in its last 20, LOADED_COUNT %0d before",
                   old_loaded));
    @(posedge ctrl_clk);
    #(ctrl_drive);
    drive_ctrl_reset(1'b0);
    fall_edge = ctrl_edges_passed();
    wait_ctrl_cycles(132);
    for (int beat = 0; beat < 4; beat++) send_particle_beat(random_data());
    wait_queue_empty();
    if (ctrl_edges_passed() > fall_edge + 140) fatal("particle beats left too late in the ctrl reset");
    while (ctrl_edges_passed() < fall_edge + 150) @(posedge ctrl_clk);
    #(ctrl_drive);
    drive_ctrl_reset(1'b1);
    ctrl_release_edge = ctrl_edges_passed() + 1;
    release_edge = ctrl_release_edge;

    // poll LOADED_COUNT from the first edge that takes a request
    stale_reads = 0;
    reads = 0;
    value = '0;
    while (ctrl_edges_passed() < release_edge) @(posedge ctrl_clk);
    while (value == 32'd0) begin
      axi_read(ADDRESS_LOADED_COUNT, value, response, completed, taken_edge);
      reads++;
      if (!completed || response != OKAY) fail($sformatf("LOADED_COUNT read after the long ctrl reset answered %b", response));
      if (value != 32'd0 && value != 32'(model_loaded)) begin
        stale_reads++;
        fail($sformatf("LOADED_COUNT reads %0d at ctrl edge %0d after the release, expected 0 or %0d",
                       value, taken_edge - release_edge + 1, model_loaded));
        value = '0;
      end
      if (reads > 40) fatal("LOADED_COUNT reads 0 for 40 reads after the long ctrl reset");
    end
    read_register(ADDRESS_STATUS, status);
    if (status != STATUS_SNAPSHOT_VALID) fail($sformatf("STATUS reads %h after the long ctrl reset", status));
    if (stale_reads == 0)
      note($sformatf("first snapshot after the long ctrl reset shows LOADED_COUNT %0d, read %0d", model_loaded, reads));
  endtask

  // Run random register traffic, applies included, and pulse both resets
  // after a number of core cycles.
  task automatic joint_reset_in_traffic(input int delay);
    bit stop_traffic;
    stop_traffic = 1'b0;
    fork
      begin
        logic [1:0] response;
        bit completed;
        longint taken_edge;
        logic [31:0] value;
        while (!stop_traffic) begin
          if (!ctrl_rst_n)
            @(posedge ctrl_clk);
          else if (random_below(3) == 0)
            axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, response, completed, taken_edge);
          else if (random_below(2) == 0)
            axi_write(ADDRESS_INTERVAL + 12'(4 * random_below(9)), random_word(), 4'hF, response, completed, taken_edge);
          else
            axi_read(random_register(), value, response, completed, taken_edge);
        end
      end
      begin
        wait_core_cycles(delay);
        stop_traffic = 1'b1;
        pulse_both_resets(foreign_valid_beat(), foreign_valid_beat());
      end
    join
    check_joint_reset_state();
  endtask

  task automatic check_joint_reset_state();
    read_after_ctrl_reset(ADDRESS_ID, {16'h4F47, 4'd0, 4'(lanes), 5'd0, OWN_ID}, "ID");
    check_parameter_registers(RESET_PARAMETERS, "after both resets");
    wait_snapshot();
    expect_register(ADDRESS_STATUS, STATUS_SNAPSHOT_VALID, "STATUS after both resets");
    expect_register(ADDRESS_PHASE, {29'b0, PHASE_IDLE}, "PHASE after both resets");
    expect_register(ADDRESS_LOADED_COUNT, 32'd0, "LOADED_COUNT after both resets");
    expect_register(ADDRESS_ERRORS, 32'd0, "ERRORS after both resets");
  endtask

  // Run with test_mode at 1, which must leave the design working while the
  // reset pins are high, then assert both resets in test mode. test_mode
  // returns to 0 before the pins rise, so the release is the functional one.
  task automatic test_mode_resets();
    logic [31:0] value;
    longint fall_edges [2];
    note("test_mode at 1 with register traffic and particle beats, then both resets");
    test_mode = 1'b1;
    write_register(ADDRESS_INTERVAL, 32'h33);
    expect_register(ADDRESS_INTERVAL, 32'h33, "INTERVAL in test mode");
    for (int beat = 0; beat < 2; beat++) send_particle_beat(random_data());
    wait_queue_empty();
    wait_snapshot();
    expect_register(ADDRESS_LOADED_COUNT, 32'(model_loaded), "LOADED_COUNT in test mode");
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    drive_ctrl_reset(1'b0);
    fall_edges[0] = core_edges_passed();
    fall_edges[1] = ctrl_edges_passed();
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_drive);
    test_mode = 1'b0;
    repeat (4) @(posedge core_clk);
    hold_reset_on_core(fall_edges[0], fall_edges[1]);
    #(core_drive);
    core_rst_n = 1'b1;
    drive_ctrl_reset(1'b1);
    ctrl_release_edge = ctrl_edges_passed() + 1;
    forget_core_state();
    queue_after_release(foreign_valid_beat(), foreign_valid_beat());
    check_joint_reset_state();
    read_register(ADDRESS_STATUS, value);
    if (value != STATUS_SNAPSHOT_VALID) fail($sformatf("STATUS reads %h after the test mode reset", value));
  endtask

  task automatic test_joint_reset();
    longint start_edge;
    int reset_delay;

    // both resets in a hits frame, then at random points of register traffic
    read_case("hits");
    slot_percent = 60;
    load_case_tile();
    read_frame(0);
    apply_staged(1'b0);
    send_evidence(0, 128);
    reset_delay = 100 + random_below(1500);
    note($sformatf("hits frame, both resets %0d cycles after its start, with register traffic", reset_delay));
    start_frame(start_edge);
    joint_reset_in_traffic(reset_delay);
    for (int pulse = 0; pulse < 6; pulse++) begin
      reset_delay = 4 + random_below(60);
      note($sformatf("both resets %0d cycles into register traffic", reset_delay));
      joint_reset_in_traffic(reset_delay);
    end
    test_mode_resets();

    // smoke on the parameters that the resets left
    read_case("smoke");
    read_frame(0);
    note("smoke frame without an apply, on the reset parameters");
    load_case_tile();
    send_evidence(0, 128);
    run_model_frame("smoke after both resets");

    // full smoke frame with its own parameters
    load_case_tile();
    run_case_frame(0, start_edge);
    unload_and_compare("smoke unload", 1'b1);
  endtask

  // Apply while one is in flight, with a STATUS read taken in the next cycle.
  // The write is judged in the cycle after it is taken, so that read shows
  // the APPLY_BUSY that decides it.
  task automatic apply_refusals(input logic [31:0] second_control, output int refusals);
    int judged_reads;
    logic [31:0] status;
    logic [1:0] first_response;
    logic [1:0] second_response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    longint write_edge;
    longint read_edge;
    refusals = 0;
    judged_reads = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_apply_done();
      axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, first_response, completed, write_edge);
      if (first_response != OKAY) fail($sformatf("apply with APPLY_BUSY at 0 answered %b", first_response));
      if (attempt > 1) wait_ctrl_cycles(attempt - 1);
      fork
        axi_write(ADDRESS_CONTROL, second_control, 4'hF, second_response, completed, write_edge);
        begin
          @(posedge ctrl_clk);
          axi_read(ADDRESS_STATUS, status, read_response, read_completed, read_edge);
        end
      join
      if (read_edge == write_edge + 1 && status[0] && second_response != SLVERR)
        fail($sformatf("apply judged with APPLY_BUSY at 1 answered %b", second_response));
      if (read_edge == write_edge + 1 && !status[0] && second_response != OKAY)
        fail($sformatf("apply judged with APPLY_BUSY at 0 answered %b", second_response));
      if (read_edge == write_edge + 1) judged_reads++;
      if (second_response == SLVERR) refusals++;
    end
    if (judged_reads == 0) note("the STATUS read never met the cycle that judged the apply");
    wait_apply_done();
  endtask

  // Run one frame of resident particles that do not move, with the
  // evidence in before the start, and return FRAME_CYCLES.
  task automatic still_frame(input string label, output int cycles);
    logic [31:0] value;
    random_evidence();
    send_evidence(0, 128);
    run_model_frame(label);
    wait_snapshot();
    check_status_registers(PHASE_IDLE);
    read_register(ADDRESS_FRAME_CYCLES, value);
    cycles = int'(value);
  endtask

  // The same frame three times, so with the same length F, first with no
  // limit, then with CYCLE_LIMIT at F - 1 and at F.
  task automatic cycle_limit_edges();
    int first_cycles;
    int cycles;
    logic [31:0] value;

    // stop the particles and find the frame length
    note("frames of particles that do not move, to find their FRAME_CYCLES");
    staged_parameters[0] = 32'h0;
    staged_parameters[1] = 32'h0;
    staged_parameters[2] = 32'h0;
    staged_parameters[4] = 32'hFFFF;
    for (int index = 5; index < 9; index++) staged_parameters[index] = 32'h0;
    apply_staged(1'b1);
    still_frame("frame of still particles with no cycle limit", first_cycles);
    if (first_cycles <= 512 || first_cycles >= 2400) fatal($sformatf("FRAME_CYCLES reads %0d", first_cycles));

    // one cycle below the frame length
    note($sformatf("FRAME_CYCLES %0d, the same frame with CYCLE_LIMIT %0d", first_cycles, first_cycles - 1));
    staged_parameters[4] = 32'(first_cycles - 1);
    apply_staged(1'b0);
    expected_errors |= ERROR_OVERRUN;
    still_frame("frame one cycle over CYCLE_LIMIT", cycles);
    if (cycles != first_cycles) fail($sformatf("FRAME_CYCLES reads %0d for the same frame, expected %0d", cycles, first_cycles));

    // exactly at the frame length
    note($sformatf("the same frame with CYCLE_LIMIT %0d and the errors cleared", first_cycles));
    staged_parameters[4] = 32'(first_cycles);
    apply_staged(1'b1);
    still_frame("frame exactly at CYCLE_LIMIT", cycles);
    if (cycles != first_cycles) fail($sformatf("FRAME_CYCLES reads %0d for the same frame, expected %0d", cycles, first_cycles));
    read_register(ADDRESS_ERRORS, value);
    if (value[4]) fail($sformatf("ERRORS reads %h after a frame of exactly CYCLE_LIMIT cycles", value));
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] expected [9];
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    longint write_edge;
    longint read_edge;
    longint start_edge;
    int refusals;
    int same_edges;
    bit stop_traffic;
    logic [11:0] read_only [10];
    logic [11:0] unmapped [8];

    // reset values
    note("reset values");
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL");
    check_parameter_registers(RESET_PARAMETERS, "reset value of");
    read_register(ADDRESS_STATUS, status);
    if (status[31:3] != '0 || status[0]) fail($sformatf("STATUS reads %h after reset", status));
    wait_snapshot();
    expect_register(ADDRESS_STATUS, STATUS_SNAPSHOT_VALID, "STATUS");
    expect_register(ADDRESS_PHASE, {29'b0, PHASE_IDLE}, "PHASE");
    expect_register(ADDRESS_FRAME_COUNT, 32'd0, "FRAME_COUNT");
    expect_register(ADDRESS_LOADED_COUNT, 32'd0, "LOADED_COUNT");
    expect_register(ADDRESS_LIVE_COUNT, 32'd0, "LIVE_COUNT");
    expect_register(ADDRESS_EXIT_COUNT, 32'd0, "EXIT_COUNT");
    expect_register(ADDRESS_FRAME_CYCLES, 32'd0, "FRAME_CYCLES");
    expect_register(ADDRESS_EVIDENCE_COUNT, 32'd0, "EVIDENCE_COUNT");
    expect_register(ADDRESS_ERRORS, 32'd0, "ERRORS");

    // read and write every parameter register
    note("read and write, with random response delays");
    response_delay_limit = 3;
    for (int index = 0; index < 9; index++) begin
      write_register(ADDRESS_INTERVAL + 12'(4 * index), 32'hFFFFFFFF);
      expected[index] = 32'hFFFFFFFF;
    end
    check_parameter_registers(expected, "all ones in");
    for (int index = 0; index < 9; index++) begin
      expected[index] = random_word();
      write_register(ADDRESS_INTERVAL + 12'(4 * index), expected[index]);
    end
    check_parameter_registers(expected, "random value in");

    // byte strobes
    note("byte strobes");
    write_register(ADDRESS_PARTICLE_LIMIT, 32'h0);
    write_bytes(ADDRESS_PARTICLE_LIMIT, 32'hFFFFFFFF, 4'b0010);
    expect_register(ADDRESS_PARTICLE_LIMIT, 32'h1F00, "PARTICLE_LIMIT after a byte 1 write");
    write_bytes(ADDRESS_PARTICLE_LIMIT, 32'h000000A5, 4'b0001);
    expect_register(ADDRESS_PARTICLE_LIMIT, 32'h1FA5, "PARTICLE_LIMIT after a byte 0 write");
    write_bytes(ADDRESS_PARTICLE_LIMIT, 32'h0, 4'b1100);
    expect_register(ADDRESS_PARTICLE_LIMIT, 32'h1FA5, "PARTICLE_LIMIT after an upper bytes write");
    write_register(ADDRESS_CYCLE_LIMIT, 32'hABCD);
    write_bytes(ADDRESS_CYCLE_LIMIT, 32'h00001200, 4'b0010);
    expect_register(ADDRESS_CYCLE_LIMIT, 32'h12CD, "CYCLE_LIMIT after a byte 1 write");
    write_bytes(ADDRESS_CYCLE_LIMIT, 32'h0000FF77, 4'b0000);
    expect_register(ADDRESS_CYCLE_LIMIT, 32'h12CD, "CYCLE_LIMIT after a write with no strobes");
    for (int index = 0; index < 3; index++) begin
      write_bytes(ADDRESS_INTERVAL + 12'(4 * index), ~expected[index], 4'b1110);
      expect_register(ADDRESS_INTERVAL + 12'(4 * index), expected[index] & PARAMETER_MASKS[index],
                      {PARAMETER_NAMES[index], " after a write without byte 0"});
    end
    write_register(ADDRESS_INTERVAL + 12'h5, 32'h5A);
    expect_register(ADDRESS_INTERVAL + 12'h6, 32'h5A, "EGO_X through address bits 1:0");
    expected[1] = 32'h5A;
    expected[3] = 32'h1FA5;
    expected[4] = 32'h12CD;

    // read-only and unmapped addresses
    note("read-only and unmapped addresses");
    read_only = '{12'h000, 12'h008, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C};
    unmapped = '{12'h00C, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h100, 12'h7FC, 12'hFFC};
    for (int index = 0; index < 10; index++) begin
      axi_write(read_only[index], 32'hFFFFFFFF, 4'hF, response, completed, write_edge);
      if (response != SLVERR) fail($sformatf("write to read-only %h answered %b", read_only[index], response));
    end
    for (int index = 0; index < 8; index++) begin
      axi_write(unmapped[index], 32'hFFFFFFFF, 4'hF, response, completed, write_edge);
      if (response != SLVERR) fail($sformatf("write to unmapped %h answered %b", unmapped[index], response));
      axi_read(unmapped[index], value, response, completed, read_edge);
      if (response != SLVERR || value !== 32'd0)
        fail($sformatf("read of unmapped %h returned %h with %b", unmapped[index], value, response));
    end
    check_parameter_registers(expected, "unchanged");
    expect_register(ADDRESS_ERRORS, 32'd0, "ERRORS after writes to read-only registers");
    read_identity();

    // read and write of one register in one cycle
    note("read and write of one register in one cycle");
    same_edges = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      int index;
      logic [31:0] read_value;
      index = attempt == 0 ? 0 : random_below(9);
      value = random_word();
      fork
        axi_write(ADDRESS_INTERVAL + 12'(4 * index), value, 4'hF, response, completed, write_edge);
        axi_read(ADDRESS_INTERVAL + 12'(4 * index), read_value, read_response, read_completed, read_edge);
      join
      if (write_edge == read_edge) begin
        same_edges++;
        if (read_value !== (expected[index] & PARAMETER_MASKS[index]))
          fail($sformatf("read in the cycle of a write to %s returned %h, expected the old %h",
                         PARAMETER_NAMES[index], read_value, expected[index] & PARAMETER_MASKS[index]));
      end
      expected[index] = value;
    end
    if (same_edges == 0) note("the read and the write were never taken in one cycle");
    check_parameter_registers(expected, "after the collisions");
    response_delay_limit = 0;

    // apply while one is in flight
    note("apply while an apply is in flight");
    apply_refusals(32'h1, refusals);
    if (refusals == 0) fail("an apply was never refused while one was in flight");
    else note($sformatf("%0d of 4 applies refused while one was in flight", refusals));

    // frame with register traffic
    read_case("smoke");
    slot_percent = 70;
    load_case_tile();
    read_frame(0);
    apply_staged(1'b0);
    send_evidence(0, 128);
    note("smoke frame with register reads and parameter writes");
    stop_traffic = 1'b0;
    start_frame(start_edge);
    fork
      begin
        collect_frame("smoke frame 0 with register traffic");
        stop_traffic = 1'b1;
      end
      begin
        logic [31:0] phase;
        while (!stop_traffic) begin
          write_register(ADDRESS_INTERVAL + 12'(4 * random_below(9)), random_word());
          read_register(ADDRESS_PHASE, phase);
          if (phase[2:0] == 3'd0 || phase[2:0] > 3'd4)
            fail($sformatf("PHASE reads %0d during a frame", phase));
          read_register(random_register(), value);
        end
      end
    join
    expect_case_frame(0);
    if (compare_frame("smoke frame 0 with register traffic", 1'b1) == 0) note("smoke frame 0 matches");

    // status registers against the status beat
    note("status registers against the status beat");
    wait_snapshot();
    check_status_registers(PHASE_IDLE);
    read_register(ADDRESS_FRAME_CYCLES, value);
    if (value < 512 || value > seen_status_edge - start_edge)
      fail($sformatf("FRAME_CYCLES reads %0d, frame start to status beat took %0d", value, seen_status_edge - start_edge));

    // particle limit above the store size
    note("PARTICLE_LIMIT of 0x1FFF, a frame with no particles, then 1,025 particle beats");
    stage_reset_parameters();
    staged_parameters[3] = 32'h1FFF;
    apply_staged(1'b0);
    send_tile_clear();
    random_evidence();
    send_evidence(0, 128);
    run_model_frame("frame with no particles");
    for (int beat = 0; beat < 1025; beat++) void'(queue_beat(KIND_PARTICLES, random_data()));
    expected_errors |= ERROR_PARTICLES;
    wait_queue_empty();
    wait_snapshot();
    expect_register(ADDRESS_LOADED_COUNT, 32'd4096, "LOADED_COUNT after 1,025 particle beats");
    expect_register(ADDRESS_ERRORS, {27'b0, expected_errors}, "ERRORS after 1,025 particle beats");

    // particle limit below the store size
    note("PARTICLE_LIMIT of 64, a frame with no particles, then 20 particle beats");
    staged_parameters[3] = 64;
    apply_staged(1'b1);
    send_tile_clear();
    random_evidence();
    send_evidence(0, 128);
    run_model_frame("frame with no particles");
    send_case_particles(0, 16);
    for (int beat = 16; beat < 20; beat++) void'(queue_beat(KIND_PARTICLES, case_particles[beat % case_beats]));
    expected_errors |= ERROR_PARTICLES;
    wait_queue_empty();
    wait_snapshot();
    expect_register(ADDRESS_LOADED_COUNT, 32'd64, "LOADED_COUNT beyond PARTICLE_LIMIT");
    expect_register(ADDRESS_ERRORS, {27'b0, expected_errors}, "ERRORS beyond PARTICLE_LIMIT");

    // limits that are not a multiple of four
    note("PARTICLE_LIMIT of 67 and then 68, each with one more particle beat");
    staged_parameters[3] = 67;
    apply_staged(1'b0);
    void'(queue_beat(KIND_PARTICLES, random_data()));
    wait_queue_empty();
    wait_snapshot();
    expect_register(ADDRESS_LOADED_COUNT, 32'd64, "LOADED_COUNT after a beat beyond a PARTICLE_LIMIT of 67");
    staged_parameters[3] = 68;
    apply_staged(1'b0);
    send_particle_beat(case_particles[0]);
    wait_queue_empty();
    wait_snapshot();
    expect_register(ADDRESS_LOADED_COUNT, 32'd68, "LOADED_COUNT after a beat up to a PARTICLE_LIMIT of 68");

    // cycle limit at the frame's own length and one below it
    cycle_limit_edges();

    // cycle limit, written while an apply is in flight
    note("CYCLE_LIMIT of 100, written while an apply is in flight");
    write_register(ADDRESS_CONTROL, 32'h1);
    write_register(ADDRESS_CYCLE_LIMIT, 32'd100);
    wait_apply_done();
    expect_register(ADDRESS_CYCLE_LIMIT, 32'd100, "CYCLE_LIMIT written during an apply");
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_apply_done();
    pending_parameters[4] = 100;
    random_evidence();
    send_evidence(0, 128);
    expected_errors |= ERROR_OVERRUN;
    run_model_frame("frame over CYCLE_LIMIT");
    wait_snapshot();
    check_status_registers(PHASE_IDLE);
    read_register(ADDRESS_FRAME_CYCLES, value);
    if (value <= 100) fail($sformatf("FRAME_CYCLES reads %0d with OVERRUN set", value));

    // clear the errors
    note("CLEAR_ERRORS without and with APPLY");
    write_register(ADDRESS_CONTROL, 32'h2);
    wait_snapshot();
    expect_register(ADDRESS_ERRORS, {27'b0, expected_errors}, "ERRORS after CLEAR_ERRORS without APPLY");
    apply_refusals(32'h3, refusals);
    wait_snapshot();
    read_register(ADDRESS_ERRORS, value);
    if (refusals == 4 && value[4:0] != expected_errors)
      fail($sformatf("refused applies with CLEAR_ERRORS changed ERRORS to %h", value));
    if (refusals < 4 && value[4:0] != 5'd0)
      fail($sformatf("ERRORS reads %h after an apply with CLEAR_ERRORS", value));
    write_register(ADDRESS_CONTROL, 32'h3);
    wait_apply_done();
    expected_errors = '0;
    wait_snapshot();
    expect_register(ADDRESS_ERRORS, 32'd0, "ERRORS after an apply with CLEAR_ERRORS");
    unload_and_compare("unload under PARTICLE_LIMIT", 1'b0);
  endtask

  task automatic test_chain();
    longint start_edge;
    longint last_evidence_edge;
    logic [31:0] phase;
    int number;
    int polls;

    // pass-through traffic and unknown kinds while idle
    slot_percent = 0;
    note("pass-through traffic");
    wait_core_cycles(200);
    note("unknown kinds 6 to 15");
    for (int kind = 6; kind < 16; kind++) void'(queue_beat(4'(kind), random_data()));
    expected_errors |= ERROR_UNKNOWN_KIND;
    for (int beat = 0; beat < 8; beat++)
      void'(queue_raw({1'b0, OWN_ID, 1'b0, 4'(random_below(16)), random_data()}));
    for (int beat = 0; beat < 8; beat++)
      void'(queue_raw({1'b1, OWN_ID, 1'b1, 4'(random_below(16)), random_data()}));
    wait_queue_empty();
    wait_snapshot();
    expect_register(ADDRESS_ERRORS, {27'b0, expected_errors}, "ERRORS after unknown kinds");
    expect_register(ADDRESS_PHASE, {29'b0, PHASE_IDLE}, "PHASE after unknown kinds");

    // unload of the empty store
    note("unload with no particles loaded");
    void'(queue_beat(KIND_UNLOAD, random_data()));
    expect_no_results(100, "an unload of the empty store");
    wait_snapshot();
    expect_register(ADDRESS_PHASE, {29'b0, PHASE_IDLE}, "PHASE after an empty unload");
    expect_register(ADDRESS_ERRORS, {27'b0, expected_errors}, "ERRORS after an empty unload");

    // held frame start, second one in the sweep
    read_case("smoke");
    read_frame(0);
    apply_staged(1'b0);
    slot_percent = 40;
    note("two tile clears, an unload, smoke particles, 64 evidence beats, two frame starts in the sweep");
    send_tile_clear();
    send_tile_clear();
    void'(queue_beat(KIND_UNLOAD, random_data()));
    case_frames_before = frames_completed;
    send_case_particles(0, case_beats);
    send_evidence(0, 64);
    number = queue_beat(KIND_FRAME_START, random_data());
    for (int index = 0; index < 9; index++) model_parameters[index] = pending_parameters[index];
    void'(queue_beat(KIND_SLOT, random_data()));
    void'(queue_beat(KIND_SLOT, random_data()));
    void'(queue_beat(KIND_FRAME_START, random_data()));
    expected_errors |= ERROR_PHASE;
    wait_sampled(number, start_edge);

    fork
      collect_frame("smoke frame 0 with misplaced commands");
      begin
        // wrong commands in predict, which waits for the evidence
        polls = 0;
        phase = '0;
        while (phase[2:0] != PHASE_PREDICT) begin
          read_register(ADDRESS_PHASE, phase);
          polls++;
          if (polls > 100) fatal("the held frame never reached predict");
        end
        note("particles, unload, tile clear, frame start and kind 9 in predict");
        void'(queue_beat(KIND_PARTICLES, random_data()));
        void'(queue_beat(KIND_UNLOAD, random_data()));
        void'(queue_beat(KIND_TILE_CLEAR, random_data()));
        void'(queue_beat(KIND_FRAME_START, random_data()));
        void'(queue_beat(4'd9, random_data()));
        note("last 64 evidence beats in predict");
        send_evidence(64, 64);
        number = queued - 1;
        wait_sampled(number, last_evidence_edge);

        // wrong commands in fuse
        wait_core_cycles(150);
        note("evidence, particles, unload, frame start and tile clear in fuse");
        void'(queue_beat(KIND_EVIDENCE, random_data()));
        void'(queue_beat(KIND_PARTICLES, random_data()));
        void'(queue_beat(KIND_UNLOAD, random_data()));
        void'(queue_beat(KIND_FRAME_START, random_data()));
        void'(queue_beat(KIND_TILE_CLEAR, random_data()));

        // wrong commands in send
        while (order_records < 4) @(posedge core_clk);
        note("evidence, particles, frame start, unload and tile clear in send");
        void'(queue_beat(KIND_EVIDENCE, random_data()));
        void'(queue_beat(KIND_PARTICLES, random_data()));
        void'(queue_beat(KIND_FRAME_START, random_data()));
        void'(queue_beat(KIND_UNLOAD, random_data()));
        void'(queue_beat(KIND_TILE_CLEAR, random_data()));
      end
    join
    expect_case_frame(0);
    if (compare_frame("smoke frame 0 with misplaced commands", 1'b1) == 0)
      note("smoke frame 0 matches, misplaced commands ignored");
    wait_snapshot();
    expect_register(ADDRESS_EVIDENCE_COUNT, 32'd0, "EVIDENCE_COUNT after the frame");
    expect_register(ADDRESS_ERRORS, {27'b0, expected_errors}, "ERRORS after misplaced commands");

    // wrong commands during unload
    note("unload with evidence, particles, frame start, unload and tile clear behind it");
    for (int slot = 0; slot < 64; slot++) model_slots[slot] = case_unload[slot / 4][32 * (slot % 4) +: 32];
    model_loaded = 64;
    fork
      unload_and_compare("smoke unload with misplaced commands", 1'b0);
      begin
        wait_core_cycles(4);
        void'(queue_beat(KIND_EVIDENCE, random_data()));
        void'(queue_beat(KIND_PARTICLES, random_data()));
        void'(queue_beat(KIND_FRAME_START, random_data()));
        void'(queue_beat(KIND_UNLOAD, random_data()));
        void'(queue_beat(KIND_TILE_CLEAR, random_data()));
      end
    join

    // 129 evidence beats, then a frame on the first 128
    note("129 evidence beats and a second frame");
    wait_core_cycles(40);
    random_evidence();
    send_evidence(0, 128);
    void'(queue_beat(KIND_EVIDENCE, random_data()));
    expected_errors |= ERROR_EVIDENCE;
    wait_queue_empty();
    wait_snapshot();
    expect_register(ADDRESS_EVIDENCE_COUNT, 32'd128, "EVIDENCE_COUNT after 129 beats");
    expect_register(ADDRESS_ERRORS, {27'b0, expected_errors}, "ERRORS after 129 evidence beats");
    run_model_frame("second frame after 129 evidence beats");
    long_frame();
  endtask

  // Start a frame with no evidence and send the evidence 66,000 cycles
  // later, so that FRAME_CYCLES saturates. A saturated count equals the
  // reset CYCLE_LIMIT and does not exceed it, so OVERRUN stays clear.
  task automatic long_frame();
    longint start_edge;
    logic [31:0] value;
    note("frame start with no evidence, half the evidence in, the rest 66,000 cycles after the start");
    random_evidence();
    start_frame(start_edge);
    send_evidence(0, 64);
    wait_queue_empty();
    wait_snapshot();
    expect_register(ADDRESS_PHASE, {29'b0, PHASE_PREDICT}, "PHASE while the frame waits for evidence");
    expect_register(ADDRESS_EVIDENCE_COUNT, 32'd64, "EVIDENCE_COUNT while the frame waits for evidence");
    if (pending_parameters[4] != 32'hFFFF) fatal("the long frame needs a CYCLE_LIMIT of 0xFFFF");
    while (core_edge_now() < start_edge + 66000) @(posedge core_clk);
    send_evidence(64, 64);
    model_frame(frames_completed + 1);
    collect_frame("frame over 65,535 cycles");
    if (compare_frame("frame over 65,535 cycles", 1'b1) == 0)
      note("frame over 65,535 cycles matches the model, without OVERRUN");
    wait_snapshot();
    read_register(ADDRESS_FRAME_CYCLES, value);
    if (value != 32'hFFFF) fail($sformatf("FRAME_CYCLES reads %h after a frame of %0d cycles, expected ffff",
                                         value, seen_status_edge - start_edge));
  endtask

  // Repeat resets, applies and snapshots until the ctrl_clk edges have moved
  // through two core_clk periods against the core edges, then check that
  // a frame runs on the last applied set.
  task automatic test_drift();
    real slip;
    real moved;
    longint first_ctrl_edge;
    int steps;

    // phase moved by each ctrl_clk cycle
    slip = ctrl_period - core_period * $floor(ctrl_period / core_period + 0.5);
    if (slip < 0.0) slip = -slip;
    if (slip < 0.0005) fatal("the clocks hold one phase, so there is no drift to sweep");
    note($sformatf("ctrl_clk edges move %0.3f ns a cycle against core_clk", slip));

    // load a tile that the resets will clear
    read_case("smoke");
    slot_percent = 60;
    load_case_tile();
    wait_queue_empty();

    // rotate through the crossings until the phase has swept two core periods
    first_ctrl_edge = ctrl_edges_passed();
    steps = 0;
    moved = 0.0;
    while (moved < 2.0 * core_period || steps < 8) begin
      case (steps % 4)
        0: begin
          joint_reset_in_traffic(4 + random_below(60));
        end
        1: begin
          core_reset_with_applies(random_below(9) - 6, foreign_valid_beat());
        end
        2: begin
          pulse_ctrl_reset();
          read_after_ctrl_reset(ADDRESS_ID, {16'h4F47, 4'd0, 4'(lanes), 5'd0, OWN_ID}, "ID");
          check_parameter_registers(RESET_PARAMETERS, "after the ctrl reset");
          wait_snapshot();
          expect_register(ADDRESS_STATUS, STATUS_SNAPSHOT_VALID, "STATUS after the ctrl reset");
          expect_register(ADDRESS_LOADED_COUNT, 32'(model_loaded), "LOADED_COUNT after the ctrl reset");
        end
        default: begin
          stage_reset_parameters();
          staged_parameters[0] = 32'(random_below(256));
          staged_parameters[1] = 32'(random_below(256));
          staged_parameters[2] = 32'(random_below(256));
          for (int index = 5; index < 9; index++) staged_parameters[index] = 32'(random_below(65536));
          apply_staged(1'b0);
          check_parameter_registers(staged_parameters, "after the apply");
          for (int beat = 0; beat < 2; beat++) send_particle_beat(random_data());
          wait_queue_empty();
          wait_snapshot();
          expect_register(ADDRESS_STATUS, STATUS_SNAPSHOT_VALID, "STATUS after the apply");
          expect_register(ADDRESS_PHASE, {29'b0, PHASE_IDLE}, "PHASE after the apply");
          expect_register(ADDRESS_LOADED_COUNT, 32'(model_loaded), "LOADED_COUNT after two particle beats");
          expect_register(ADDRESS_ERRORS, {27'b0, expected_errors}, "ERRORS after the apply");
        end
      endcase
      steps++;
      moved = real'(ctrl_edges_passed() - first_ctrl_edge) * slip;
    end
    note($sformatf("%0d steps moved the phase by %0.3f ns, %0.2f core periods", steps, moved, moved / core_period));

    // frame on the last applied set
    for (int beat = 0; beat < 4; beat++) send_particle_beat(random_data());
    random_evidence();
    send_evidence(0, 128);
    run_model_frame("frame after the drift");
    wait_snapshot();
    check_status_registers(PHASE_IDLE);
  endtask

  // main

  initial begin : main
    int unsigned name_hash;
    real watchdog_time;
    real phase;

    // read the run's settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // A run may give its own core period ahead of the one that sign-off
    // appends, because $value$plusargs returns the first match.
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ctrl_period_ns=%f", ctrl_period));
    core_period = $floor(core_period * 1000.0 + 0.5) / 1000.0;
    ctrl_period = $floor(ctrl_period * 1000.0 + 0.5) / 1000.0;
    name_hash = 0;
    for (int index = 0; index < test_name.len(); index++) name_hash = name_hash * 31 + test_name[index];
    test_random = (seed * 32'h9E3779B9) ^ name_hash ^ 32'h5DEECE66;
    if (test_random == 0) test_random = 32'h1;
    filler_random = test_random ^ 32'hA5A5A5A5;
    if (filler_random == 0) filler_random = 32'h2;
    ctrl_start = core_start + ctrl_phase(random_word());

    // A run can fix the phase, for example with ctrl_clk edges on core_clk
    // edges or drive points, where the order of simultaneous events decides.
    if ($value$plusargs("ctrl_phase_ns=%f", phase)) ctrl_start = core_start + phase;
    build_prior_table();
    $display("[%s] seed %0d, core_clk %0.3f ns, ctrl_clk %0.3f ns at phase %0.3f ns", test_name, seed,
             core_period, ctrl_period, ctrl_start - core_start);

    // start clocks and the watchdog
    // The watchdog counts in the longer of a core period and half a control
    // period, because every test mixes work on both clocks.
    watchdog_time = (test_name == "chain" ? 110000 : (test_name == "exit_flood" ? 60000 : 30000))
                  * (core_period > ctrl_period / 2.0 ? core_period : ctrl_period / 2.0);
    fork
      run_core_clock();
      run_ctrl_clock();
      begin
        #(watchdog_time);
        fatal($sformatf("watchdog after %0.0f ns", watchdog_time));
      end
    join_none

    power_on();
    read_identity();
    case (test_name)
      "smoke": test_smoke();
      "cases": begin
        test_smoke();
        test_case_run("edges", 60);
        test_reload();
        test_evidence_turn();
      end
      "workload": if (seed == 2) test_workload_two_frames(); else test_workload_throughput();
      "hits": begin
        test_case_run("hits", 60);
        prior_table_frame();
      end
      "edges": test_case_run("edges", 60);
      "exit_flood": test_exit_flood();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      "joint_reset": test_joint_reset();
      "axi": test_axi();
      "chain": test_chain();
      "reload": test_reload();
      "drift": test_drift();
      "evidence_turn": test_evidence_turn();
      default: fatal({"unknown test ", test_name});
    endcase
    expect_no_results(100, "the last step");

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  end

endmodule
