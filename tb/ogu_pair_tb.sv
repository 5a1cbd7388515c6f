// OGU pair testbench

module ogu_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // chain codes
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
  localparam logic [11:0] ADDRESS_PHASE = 12'h040;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h044;
  localparam logic [11:0] ADDRESS_LOADED_COUNT = 12'h048;
  localparam logic [11:0] ADDRESS_LIVE_COUNT = 12'h04C;
  localparam logic [11:0] ADDRESS_EXIT_COUNT = 12'h050;
  localparam logic [11:0] ADDRESS_FRAME_CYCLES = 12'h054;
  localparam logic [11:0] ADDRESS_EVIDENCE_COUNT = 12'h058;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h05C;
  localparam logic [31:0] RESET_PARAMETERS [9] = '{
    32'h10, 32'h0, 32'h0, 32'h1000, 32'hFFFF, 32'hACE1, 32'h1D2B, 32'h7F4A, 32'h3C95
  };
  localparam logic [31:0] PARAMETER_MASKS [9] = '{
    32'hFF, 32'hFF, 32'hFF, 32'h1FFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF
  };

  // status, errors and responses
  localparam logic [31:0] STATUS_APPLY_BUSY = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_SNAPSHOT_VALID = 32'h4;
  localparam logic [4:0] ERROR_UNKNOWN_KIND = 5'b00001;
  localparam logic [4:0] ERROR_PARTICLES = 5'b00100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [2:0] PHASE_IDLE = 3'd1;

  // bench limits
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int PAIR_LATENCY = 6;
  localparam int AXI_TIMEOUT = 64;
  localparam int SNAPSHOT_WAIT = 48;
  localparam int RESULT_TIMEOUT = 8000;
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
  real ctrl_start = 1.3;
  real drive_delay = 0.1;
  int lanes = 0;

  // pair ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_clk = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic west_valid = 1'b0;
  logic [7:0] west_tag = '0;
  logic [127:0] west_data = '0;
  wire east_valid;
  wire [7:0] east_tag;
  wire [127:0] east_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // AXI ports, index 0 for u_west and 1 for u_east
  logic awvalid [2] = '{1'b0, 1'b0};
  wire awready [2];
  logic [11:0] awaddr [2] = '{12'h0, 12'h0};
  logic [2:0] awprot [2] = '{3'h0, 3'h0};
  logic wvalid [2] = '{1'b0, 1'b0};
  wire wready [2];
  logic [31:0] wdata [2] = '{32'h0, 32'h0};
  logic [3:0] wstrb [2] = '{4'h0, 4'h0};
  wire bvalid [2];
  logic bready [2] = '{1'b0, 1'b0};
  wire [1:0] bresp [2];
  logic arvalid [2] = '{1'b0, 1'b0};
  wire arready [2];
  logic [11:0] araddr [2] = '{12'h0, 12'h0};
  logic [2:0] arprot [2] = '{3'h0, 3'h0};
  wire rvalid [2];
  logic rready [2] = '{1'b0, 1'b0};
  wire [31:0] rdata [2];
  wire [1:0] rresp [2];

  ogu_pair dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .west_valid(west_valid),
    .west_tag(west_tag),
    .west_data(west_data),
    .east_valid(east_valid),
    .east_tag(east_tag),
    .east_data(east_data),
    .s0_axi_awvalid(awvalid[0]),
    .s0_axi_awready(awready[0]),
    .s0_axi_awaddr(awaddr[0]),
    .s0_axi_awprot(awprot[0]),
    .s0_axi_wvalid(wvalid[0]),
    .s0_axi_wready(wready[0]),
    .s0_axi_wdata(wdata[0]),
    .s0_axi_wstrb(wstrb[0]),
    .s0_axi_bvalid(bvalid[0]),
    .s0_axi_bready(bready[0]),
    .s0_axi_bresp(bresp[0]),
    .s0_axi_arvalid(arvalid[0]),
    .s0_axi_arready(arready[0]),
    .s0_axi_araddr(araddr[0]),
    .s0_axi_arprot(arprot[0]),
    .s0_axi_rvalid(rvalid[0]),
    .s0_axi_rready(rready[0]),
    .s0_axi_rdata(rdata[0]),
    .s0_axi_rresp(rresp[0]),
    .s1_axi_awvalid(awvalid[1]),
    .s1_axi_awready(awready[1]),
    .s1_axi_awaddr(awaddr[1]),
    .s1_axi_awprot(awprot[1]),
    .s1_axi_wvalid(wvalid[1]),
    .s1_axi_wready(wready[1]),
    .s1_axi_wdata(wdata[1]),
    .s1_axi_wstrb(wstrb[1]),
    .s1_axi_bvalid(bvalid[1]),
    .s1_axi_bready(bready[1]),
    .s1_axi_bresp(bresp[1]),
    .s1_axi_arvalid(arvalid[1]),
    .s1_axi_arready(arready[1]),
    .s1_axi_araddr(araddr[1]),
    .s1_axi_arprot(arprot[1]),
    .s1_axi_rvalid(rvalid[1]),
    .s1_axi_rready(rready[1]),
    .s1_axi_rdata(rdata[1]),
    .s1_axi_rresp(rresp[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting

  int error_count = 0;

  function automatic void note(input string message);
    $display("[%s] %0.3f ns  %s", test_name, $realtime, message);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  endfunction

  // random numbers

  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // clocks

  function automatic longint core_edge_now();
    return longint'($floor(($realtime - core_start) / core_period + 0.5)) + 1;
  endfunction

  // number of the last edge at or before now
  function automatic longint core_edges_passed();
    return longint'($floor(($realtime - core_start) / core_period + 0.001)) + 1;
  endfunction

  function automatic longint ctrl_edges_passed();
    return longint'($floor(($realtime - ctrl_start) / ctrl_period + 0.001)) + 1;
  endfunction

  task automatic run_clock(input real start, input real period, input bit core);
    real high_time;
    high_time = $floor(period * 500.0) / 1000.0;
    #(start);
    forever begin
      if (core) core_clk = 1'b1;
      else ctrl_clk = 1'b1;
      #(high_time);
      if (core) core_clk = 1'b0;
      else ctrl_clk = 1'b0;
      #(period - high_time);
    end
  endtask

  // chain driver and monitor

  beat_t transmit_queue [$];
  int queued = 0;
  int transmitted = 0;
  longint sample_edges [int];
  beat_t west_history [0:15];
  logic reset_history [0:15];
  result_t result_queue [2][$];
  int slot_percent = 50;
  bit slot_owner = 1'b0;

  // Return the instance that consumes a beat, or -1 for a beat that passes both.
  function automatic int consumer(input beat_t beat);
    if (!beat.valid || beat.tag[4] || beat.tag[7:5] > 3'd1) return -1;
    return int'(beat.tag[7:5]);
  endfunction

  function automatic beat_t foreign_beat();
    beat_t beat;
    logic [31:0] word;
    word = random_word();
    beat.valid = word[9:8] != 2'b00;
    beat.tag = word[7:0];
    beat.data = random_data();
    if (consumer(beat) >= 0) beat.tag[7:5] = 3'd2 + 3'(random_below(6));
    return beat;
  endfunction

  function automatic beat_t filler_beat();
    beat_t beat;
    if (random_below(100) >= slot_percent) return foreign_beat();
    slot_owner = !slot_owner;
    beat.valid = 1'b1;
    beat.tag = {2'b00, slot_owner, 1'b0, KIND_SLOT};
    beat.data = random_data();
    return beat;
  endfunction

  function automatic int queue_raw(input beat_t beat);
    transmit_queue.push_back(beat);
    queued++;
    return queued - 1;
  endfunction

  function automatic int queue_beat(input int member, input logic [3:0] kind, input logic [127:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.tag = {3'(member), 1'b0, kind};
    beat.data = data;
    return queue_raw(beat);
  endfunction

  // Check a result beat of one instance as it leaves the pair and keep it.
  function automatic void take_result(input int member, input longint edge_number, input beat_t east);
    logic [3:0] kind;
    kind = east.tag[3:0];
    if (!east.valid || east.tag[7:4] != {3'(member), 1'b1} || kind < RESULT_EXIT || kind > RESULT_STATUS) begin
      fail($sformatf("slot of instance %0d left at edge %0d as tag %h valid %b, neither empty nor its result",
                     member, edge_number, east.tag, east.valid));
      return;
    end
    if (kind == RESULT_EXIT && east.data[127:48] != '0) fail($sformatf("exit result with unused bits set: %h", east.data));
    if (kind == RESULT_STATUS && east.data[127:69] != '0) fail($sformatf("status result with unused bits set: %h", east.data));
    result_queue[member].push_back({64'(edge_number), kind, east.data});
  endfunction

  // Compare the east pins with the west pins six edges earlier, through both instances.
  function automatic void check_east(input longint edge_number, input beat_t east);
    beat_t west;
    int owner;
    for (int back = 1; back <= PAIR_LATENCY + 2; back++)
      if (reset_history[int'((edge_number - back) % 16)] !== 1'b1) begin
        if (east.valid !== 1'b0) fail($sformatf("east_valid is %b at edge %0d, in or after a core reset", east.valid, edge_number));
        return;
      end
    if ($isunknown(east)) begin
      fail($sformatf("east outputs unknown at edge %0d", edge_number));
      return;
    end
    west = west_history[int'((edge_number - PAIR_LATENCY) % 16)];
    owner = consumer(west);
    if (owner < 0) begin
      if (east !== west)
        fail($sformatf("beat sampled at edge %0d left changed: sent %b %h %h, seen %b %h %h", edge_number - PAIR_LATENCY,
                       west.valid, west.tag, west.data, east.valid, east.tag, east.data));
    end else if (east != '0) begin
      take_result(owner, edge_number, east);
    end
  endfunction

  initial begin : chain_engine
    beat_t next;
    longint edge_number;
    forever begin
      @(posedge core_clk);
      edge_number = core_edge_now();
      west_history[int'(edge_number % 16)] = {west_valid, west_tag, west_data};
      reset_history[int'(edge_number % 16)] = core_rst_n;
      if (edge_number >= 12) check_east(edge_number, {east_valid, east_tag, east_data});
      #(drive_delay);
      if (transmit_queue.size() > 0) begin
        next = transmit_queue.pop_front();
        sample_edges[transmitted] = edge_number + 1;
        transmitted++;
      end else begin
        next = filler_beat();
      end
      {west_valid, west_tag, west_data} = next;
    end
  end

  task automatic wait_sampled(input int number, output longint sample_edge);
    int waited;
    waited = 0;
    while (transmitted <= number) begin
      @(posedge core_clk);
      if (++waited > 20000) fatal("queued beats are not leaving the bench");
    end
    sample_edge = sample_edges[number];
    while (core_edge_now() < sample_edge) @(posedge core_clk);
  endtask

  task automatic wait_queue_empty();
    longint sample_edge;
    if (queued > 0) wait_sampled(queued - 1, sample_edge);
  endtask

  task automatic next_result(input int member, output result_t result, input string waiting_for);
    int waited;
    waited = 0;
    while (result_queue[member].size() == 0) begin
      @(posedge core_clk);
      if (++waited > RESULT_TIMEOUT) fatal($sformatf("instance %0d: no result while waiting for %s", member, waiting_for));
    end
    result = result_queue[member].pop_front();
  endtask

  task automatic expect_no_results(input string after);
    repeat (100) @(posedge core_clk);
    for (int member = 0; member < 2; member++)
      if (result_queue[member].size() != 0) begin
        fail($sformatf("instance %0d: %0d unexpected results after %s", member, result_queue[member].size(), after));
        result_queue[member].delete();
      end
  endtask

  // AXI4-Lite masters

  task automatic axi_write(input int port, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int waited;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    @(posedge ctrl_clk);
    #(drive_delay);
    awvalid[port] = 1'b1;
    awaddr[port] = address;
    awprot[port] = 3'(random_word());
    wvalid[port] = 1'b1;
    wdata[port] = data;
    wstrb[port] = strobe;
    while (!(address_taken && data_taken)) begin
      @(posedge ctrl_clk);
      if (awvalid[port] && awready[port]) address_taken = 1'b1;
      if (wvalid[port] && wready[port]) data_taken = 1'b1;
      if (++waited > AXI_TIMEOUT) fatal($sformatf("s%0d: write to %h not taken", port, address));
      #(drive_delay);
      if (address_taken) awvalid[port] = 1'b0;
      if (data_taken) wvalid[port] = 1'b0;
    end

    // wait for the response
    bready[port] = 1'b1;
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      if (++waited > AXI_TIMEOUT) fatal($sformatf("s%0d: no write response for %h", port, address));
    end while (!bvalid[port]);
    response = bresp[port];
    #(drive_delay);
    bready[port] = 1'b0;
  endtask

  longint read_taken_edges [2] = '{0, 0};

  task automatic axi_read(input int port, input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    @(posedge ctrl_clk);
    #(drive_delay);
    arvalid[port] = 1'b1;
    araddr[port] = address;
    arprot[port] = 3'(random_word());
    do begin
      @(posedge ctrl_clk);
      if (++waited > AXI_TIMEOUT) fatal($sformatf("s%0d: read of %h not taken", port, address));
    end while (!arready[port]);
    read_taken_edges[port] = ctrl_edges_passed();
    #(drive_delay);
    arvalid[port] = 1'b0;

    // wait for the data
    rready[port] = 1'b1;
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      if (++waited > AXI_TIMEOUT) fatal($sformatf("s%0d: no read data for %h", port, address));
    end while (!rvalid[port]);
    data = rdata[port];
    response = rresp[port];
    #(drive_delay);
    rready[port] = 1'b0;
  endtask

  task automatic write_register(input int port, input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(port, address, data, 4'hF, response);
    if (response !== OKAY) fail($sformatf("s%0d: write of %h to %h answered %b", port, data, address, response));
  endtask

  task automatic read_register(input int port, input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(port, address, data, response);
    if (response !== OKAY) fail($sformatf("s%0d: read of %h answered %b", port, address, response));
  endtask

  task automatic expect_register(input int port, input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_register(port, address, value);
    if (value !== expected) fail($sformatf("s%0d: %s reads %h, expected %h", port, label, value, expected));
  endtask

  // Check that no port is ready in a control reset and for two edges after it.
  // A ctrl_clk edge at the very time that ctrl_rst_n changes may fall on
  // either side of the change, so the check leaves it out of the reset.
  real ctrl_fall_time = 0.0;
  real ctrl_rise_time = -1.0;
  longint ctrl_edges = 0;

  function automatic void drive_ctrl_reset(input logic level);
    if (level) ctrl_rise_time = $realtime;
    else ctrl_fall_time = $realtime;
    ctrl_rst_n = level;
  endfunction

  initial begin : axi_monitor
    longint since_rise;
    bit held;
    forever begin
      @(posedge ctrl_clk);
      ctrl_edges++;
      if (ctrl_edges < 6) continue;
      since_rise = longint'($floor(($realtime - ctrl_rise_time) / ctrl_period + 0.001)) + 1;
      held = ctrl_rst_n ? since_rise <= 2 : ctrl_fall_time < $realtime;
      if (held)
        for (int port = 0; port < 2; port++)
          if (awready[port] !== 1'b0 || wready[port] !== 1'b0 || arready[port] !== 1'b0)
            fail($sformatf("s%0d: ready high at ctrl edge %0d, in or just after a control reset", port, ctrl_edges));
    end
  end

  // snapshots

  real sweep_end_time = 0.0;

  // The sweep after a core reset ends at the 131st core_clk edge after the pin rises.
  function automatic void release_core_reset();
    core_rst_n = 1'b1;
    sweep_end_time = $realtime + (SWEEP_CYCLES + 3) * core_period;
  endfunction

  task automatic wait_sweep_seen();
    while ($realtime < sweep_end_time + 10.0 * core_period + 14.0 * ctrl_period) @(posedge ctrl_clk);
  endtask

  // Wait until a snapshot shows the state at the call and the end of any
  // sweep. A change in the core reaches the snapshot within one handshake
  // round and one crossing, about 8 core_clk and 11 ctrl_clk cycles.
  task automatic wait_snapshot();
    longint call_core_edge;
    call_core_edge = core_edges_passed();
    repeat (SNAPSHOT_WAIT) @(posedge ctrl_clk);
    while (core_edges_passed() < call_core_edge + SNAPSHOT_WAIT) @(posedge ctrl_clk);
    wait_sweep_seen();
  endtask

  // parameters and apply

  task automatic wait_apply_done(input int port);
    logic [31:0] status;
    int reads;
    reads = 0;
    status = STATUS_APPLY_BUSY;
    while (status[0]) begin
      read_register(port, ADDRESS_STATUS, status);
      if (++reads > 40) fatal($sformatf("s%0d: STATUS.APPLY_BUSY stays 1", port));
    end
  endtask

  task automatic apply_parameters(input int port, input logic [31:0] values [9]);
    for (int index = 0; index < 9; index++) write_register(port, ADDRESS_INTERVAL + 12'(4 * index), values[index]);
    write_register(port, ADDRESS_CONTROL, 32'h1);
    wait_apply_done(port);
  endtask

  // test cases, one for each instance

  string case_name [2];
  int case_beats [2];
  int case_exit_count [2];
  int frames_done [2] = '{0, 0};
  logic [127:0] case_particles [2][1024];
  logic [127:0] case_unload [2][1024];
  logic [31:0] case_parameters [2][9];
  logic [127:0] case_evidence [2][128];
  logic [127:0] case_records [2][512];
  logic [127:0] case_exits [2][4096];
  logic [127:0] case_status [2];

  logic [31:0] file_words [0:17];
  logic [127:0] file_beats [0:4095];

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fatal({"cannot read test case file ", path});
    else $fclose(handle);
  endfunction

  task automatic read_beats(input string path, input int count);
    require_file(path);
    for (int index = 0; index < 4096; index++) file_beats[index] = '0;
    $readmemh(path, file_beats, 0, count - 1);
  endtask

  task automatic read_case(input int member, input string name);
    string prefix;
    prefix = {"tests/cases/", name, "/"};
    require_file({prefix, "meta.hex"});
    for (int index = 0; index < 18; index++) file_words[index] = '0;
    $readmemh({prefix, "meta.hex"}, file_words);
    case_name[member] = name;
    case_beats[member] = int'(file_words[1]);
    case_exit_count[member] = int'(file_words[2]);
    if (case_beats[member] > 1024 || case_exit_count[member] > 4096) fatal({"case ", name, " is too large"});

    read_beats({prefix, "particles.hex"}, case_beats[member]);
    for (int beat = 0; beat < 1024; beat++) case_particles[member][beat] = file_beats[beat];
    read_beats({prefix, "unload.hex"}, case_beats[member]);
    for (int beat = 0; beat < 1024; beat++) case_unload[member][beat] = file_beats[beat];
    read_beats({prefix, "frame0_evidence.hex"}, 128);
    for (int beat = 0; beat < 128; beat++) case_evidence[member][beat] = file_beats[beat];
    read_beats({prefix, "frame0_records.hex"}, 512);
    for (int beat = 0; beat < 512; beat++) case_records[member][beat] = file_beats[beat];
    read_beats({prefix, "frame0_exits.hex"}, case_exit_count[member] > 0 ? case_exit_count[member] : 1);
    for (int beat = 0; beat < 4096; beat++) case_exits[member][beat] = file_beats[beat];
    read_beats({prefix, "frame0_status.hex"}, 1);
    case_status[member] = file_beats[0];

    require_file({prefix, "frame0_params.hex"});
    $readmemh({prefix, "frame0_params.hex"}, file_words, 0, 8);
    for (int index = 0; index < 9; index++) case_parameters[member][index] = file_words[index];
    note($sformatf("instance %0d takes case %s: %0d particle beats, %0d exits", member, name,
                   case_beats[member], case_exit_count[member]));
  endtask

  // frames

  longint start_edges [2];
  longint first_record_edges [2];
  int start_numbers [2];
  logic [127:0] seen_status [2];

  task automatic load_cases();
    void'(queue_beat(0, KIND_TILE_CLEAR, random_data()));
    void'(queue_beat(1, KIND_TILE_CLEAR, random_data()));
    for (int beat = 0; beat < 1024; beat++)
      for (int member = 0; member < 2; member++)
        if (beat < case_beats[member]) void'(queue_beat(member, KIND_PARTICLES, case_particles[member][beat]));
    for (int beat = 0; beat < 128; beat++)
      for (int member = 0; member < 2; member++)
        void'(queue_beat(member, KIND_EVIDENCE, case_evidence[member][beat]));
  endtask

  // Collect one instance's frame, exits first, then 512 record beats and the status, and compare it with its case.
  task automatic collect_frame(input int member);
    result_t result;
    logic [127:0] seen_exits [$];
    logic [127:0] expected_exits [$];
    logic [127:0] expected_status;
    int records;
    int reported;
    bit done;
    records = 0;
    reported = 0;
    done = 1'b0;
    while (!done) begin
      next_result(member, result, "a frame");
      case (result.kind)
        RESULT_EXIT: begin
          if (records != 0) fail($sformatf("instance %0d: exit after %0d record beats", member, records));
          seen_exits.push_back(result.data);
        end
        RESULT_RECORDS: begin
          if (records == 0) first_record_edges[member] = result.edge_number;
          if (records < 512 && result.data !== case_records[member][records] && reported < 3) begin
            fail($sformatf("instance %0d: record beat %0d is %h, expected %h", member, records, result.data,
                           case_records[member][records]));
            reported++;
          end
          records++;
        end
        RESULT_STATUS: begin
          if (records != 512) fail($sformatf("instance %0d: status after %0d record beats", member, records));
          expected_status = case_status[member];
          expected_status[15:0] += 16'(frames_done[member]);
          if (result.data !== expected_status)
            fail($sformatf("instance %0d: status %h, expected %h", member, result.data, expected_status));
          seen_status[member] = result.data;
          done = 1'b1;
        end
        default: fail($sformatf("instance %0d: unloaded result inside a frame", member));
      endcase
    end
    frames_done[member]++;

    // compare the exits as a set
    for (int index = 0; index < case_exit_count[member]; index++) expected_exits.push_back(case_exits[member][index]);
    seen_exits.sort();
    expected_exits.sort();
    if (seen_exits.size() != expected_exits.size())
      fail($sformatf("instance %0d: %0d exits, expected %0d", member, seen_exits.size(), expected_exits.size()));
    else
      foreach (seen_exits[index])
        if (seen_exits[index] !== expected_exits[index]) begin
          fail($sformatf("instance %0d: exit set differs at %h, expected %h", member, seen_exits[index], expected_exits[index]));
          break;
        end
    note($sformatf("instance %0d: case %s, %0d exits, 512 record beats and status compared", member,
                   case_name[member], seen_exits.size()));
  endtask

  task automatic unload_and_compare(input int member);
    result_t result;
    int reported;
    reported = 0;
    for (int beat = 0; beat < case_beats[member]; beat++) begin
      next_result(member, result, "unloaded beats");
      if (result.kind != RESULT_UNLOADED) fail($sformatf("instance %0d: result of kind %0d during unload", member, result.kind));
      else if (result.data !== case_unload[member][beat] && reported < 3) begin
        fail($sformatf("instance %0d: unloaded beat %0d is %h, expected %h", member, beat, result.data,
                       case_unload[member][beat]));
        reported++;
      end
    end
    note($sformatf("instance %0d: %0d unloaded beats compared", member, case_beats[member]));
  endtask

  // Check the status registers of each instance against its last status beat
  task automatic check_status_registers();
    logic [31:0] value;
    wait_snapshot();
    for (int port = 0; port < 2; port++) begin
      expect_register(port, ADDRESS_FRAME_COUNT, {16'b0, seen_status[port][15:0]}, "FRAME_COUNT");
      expect_register(port, ADDRESS_LOADED_COUNT, {19'b0, seen_status[port][28:16]}, "LOADED_COUNT");
      expect_register(port, ADDRESS_LIVE_COUNT, {19'b0, seen_status[port][44:32]}, "LIVE_COUNT");
      expect_register(port, ADDRESS_EXIT_COUNT, {19'b0, seen_status[port][60:48]}, "EXIT_COUNT");
      expect_register(port, ADDRESS_EVIDENCE_COUNT, 32'd0, "EVIDENCE_COUNT");
      read_register(port, ADDRESS_FRAME_CYCLES, value);
      if (value == 32'd0 || value > 32'hFFFF) fail($sformatf("s%0d: FRAME_CYCLES reads %h after a frame", port, value));
    end
  endtask

  // Apply both instances' parameters, load both tiles, start both frames and compare, then unload both.
  task automatic run_prepared_cases();
    int numbers [2];
    fork
      apply_parameters(0, case_parameters[0]);
      apply_parameters(1, case_parameters[1]);
    join
    note("parameters applied on s0 and s1; loading both tiles over the chain");
    load_cases();
    numbers[0] = queue_beat(0, KIND_FRAME_START, random_data());
    numbers[1] = queue_beat(1, KIND_FRAME_START, random_data());
    wait_sampled(numbers[0], start_edges[0]);
    wait_sampled(numbers[1], start_edges[1]);
    note("frame start sent to both instances");
    fork
      collect_frame(0);
      collect_frame(1);
    join
    check_status_registers();
    void'(queue_beat(0, KIND_UNLOAD, random_data()));
    void'(queue_beat(1, KIND_UNLOAD, random_data()));
    fork
      unload_and_compare(0);
      unload_and_compare(1);
    join
  endtask

  task automatic run_cases(input string west_case, input string east_case);
    read_case(0, west_case);
    read_case(1, east_case);
    run_prepared_cases();
  endtask

  // Build a still tile in which cell c holds a mass of c for c up to 255, and cell 256 a mass of 300.
  // No particle moves, so every entry of the prior table is read once, and the model is the fusion alone.
  function automatic int prior_of(input int index);
    return $rtoi($floor(1024.0 * $ln((index + 1) / 16.0) / $ln(2.0) + 1.0e-9));
  endfunction

  task automatic build_still_case(input int member);
    logic [31:0] slots [$];
    logic [31:0] particle;
    logic [31:0] bits;
    int mass [0:2047];
    int remaining;
    int weight;
    int live;
    int sum;
    for (int tile_cell = 0; tile_cell < 2048; tile_cell++) begin
      mass[tile_cell] = tile_cell < 256 ? tile_cell : (tile_cell == 256 ? 300 : 0);
      remaining = mass[tile_cell];
      while (remaining > 0) begin
        weight = remaining > 15 ? 15 : remaining;
        particle = '0;
        particle[5:0] = 6'(tile_cell % 64);
        particle[10:6] = 5'(tile_cell / 64);
        particle[18:11] = 8'(random_word());
        particle[31:28] = 4'(weight);
        slots.push_back(particle);
        remaining -= weight;
      end
    end
    live = slots.size();
    while (slots.size() % 4 != 0) slots.push_back(32'(random_word()) & 32'h0FFF_FFFF);

    // particles, unload and parameters
    case_name[member] = "still";
    case_beats[member] = slots.size() / 4;
    for (int beat = 0; beat < case_beats[member]; beat++)
      for (int lane = 0; lane < 4; lane++) begin
        case_particles[member][beat][32 * lane +: 32] = slots[4 * beat + lane];
        case_unload[member][beat][32 * lane +: 32] = slots[4 * beat + lane][31:28] == 4'd0 ? 32'd0 : slots[4 * beat + lane];
      end
    case_parameters[member] = '{32'h10, 32'h0, 32'h0, 32'h1000, 32'hFFFF, 32'h0, 32'h0, 32'h0, 32'h0};
    case_exit_count[member] = 0;

    // evidence and records
    for (int beat = 0; beat < 128; beat++) case_evidence[member][beat] = random_data();
    for (int record = 0; record < 512; record++)
      for (int lane = 0; lane < 4; lane++) begin
        int tile_cell;
        tile_cell = 4 * record + lane;
        sum = prior_of(mass[tile_cell] > 255 ? 255 : mass[tile_cell]) + int'($signed(case_evidence[member][tile_cell / 16][8 * (tile_cell % 16) +: 8])) * 128;
        sum = sum > 12288 ? 12288 : (sum < -12288 ? -12288 : sum);
        bits = sum;
        case_records[member][record][32 * lane +: 32] = {bits[15:0], 16'(mass[tile_cell])};
      end
    case_status[member] = {59'b0, 5'b0, 16'd0, 16'(live), 16'(4 * case_beats[member]), 16'd1};
    note($sformatf("instance %0d takes a still tile of %0d particle beats, masses 0 to 255 and 300", member, case_beats[member]));
  endtask

  // Read every entry of the prior table on u_west while u_east holds its frame start through a sweep
  task automatic test_prior();
    build_still_case(0);
    read_case(1, "smoke");
    fork
      apply_parameters(0, case_parameters[0]);
      apply_parameters(1, case_parameters[1]);
    join
    note("instance 1 gets its tile clear, particles and frame start inside the 128-cycle sweep");
    void'(queue_beat(1, KIND_TILE_CLEAR, random_data()));
    for (int beat = 0; beat < case_beats[1]; beat++) void'(queue_beat(1, KIND_PARTICLES, case_particles[1][beat]));
    start_numbers[1] = queue_beat(1, KIND_FRAME_START, random_data());
    void'(queue_beat(0, KIND_TILE_CLEAR, random_data()));
    for (int beat = 0; beat < case_beats[0]; beat++) void'(queue_beat(0, KIND_PARTICLES, case_particles[0][beat]));
    for (int beat = 0; beat < 128; beat++)
      for (int member = 0; member < 2; member++) void'(queue_beat(member, KIND_EVIDENCE, case_evidence[member][beat]));
    start_numbers[0] = queue_beat(0, KIND_FRAME_START, random_data());
    wait_sampled(start_numbers[1], start_edges[1]);
    wait_sampled(start_numbers[0], start_edges[0]);
    fork
      collect_frame(0);
      collect_frame(1);
    join
    check_status_registers();
    void'(queue_beat(0, KIND_UNLOAD, random_data()));
    void'(queue_beat(1, KIND_UNLOAD, random_data()));
    fork
      unload_and_compare(0);
      unload_and_compare(1);
    join
  endtask

  // resets

  longint ctrl_release_edge = 0;

  // Wait until a reset that fell after the given edges has been held for the
  // minimum number of edges of both clocks.
  task automatic hold_reset_on_core(input longint core_fall_edge, input longint ctrl_fall_edge);
    while (core_edges_passed() < core_fall_edge + CORE_RESET_CYCLES || ctrl_edges_passed() < ctrl_fall_edge + CTRL_RESET_CYCLES)
      @(posedge core_clk);
  endtask

  task automatic hold_reset_on_ctrl(input longint core_fall_edge, input longint ctrl_fall_edge);
    while (ctrl_edges_passed() < ctrl_fall_edge + CTRL_RESET_CYCLES || core_edges_passed() < core_fall_edge + CORE_RESET_CYCLES)
      @(posedge ctrl_clk);
  endtask

  // Queue the beats for the second and third core_clk edges after a release
  // in the background, so that a read can meet the third ctrl_clk edge.
  bit release_beats_pending = 1'b0;

  task automatic queue_after_release(input beat_t dropped_beat, input beat_t first_beat);
    release_beats_pending = 1'b1;
    fork
      begin
        @(posedge core_clk);
        void'(queue_raw(dropped_beat));
        @(posedge core_clk);
        void'(queue_raw(first_beat));
        release_beats_pending = 1'b0;
      end
    join_none
  endtask

  // Present a read on both ports so that it is valid at the third ctrl_clk
  // edge after the release, the first edge at which a request is taken.
  task automatic read_after_ctrl_release(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] values [2];
    logic [1:0] responses [2];
    if (ctrl_edges_passed() > ctrl_release_edge) fatal({label, ": the first read after the control reset comes too late"});
    while (ctrl_edges_passed() < ctrl_release_edge) @(posedge ctrl_clk);
    fork
      axi_read(0, address, values[0], responses[0]);
      axi_read(1, address, values[1], responses[1]);
    join
    for (int port = 0; port < 2; port++) begin
      if (responses[port] !== OKAY || values[port] !== expected)
        fail($sformatf("s%0d: first %s read after the control reset returned %h (%b)", port, label, values[port], responses[port]));
      if (read_taken_edges[port] != ctrl_release_edge + 2)
        fail($sformatf("s%0d: first %s read after the control reset taken at ctrl edge %0d after the release, not 3", port, label,
                       read_taken_edges[port] - ctrl_release_edge + 1));
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    drive_ctrl_reset(1'b0);
    repeat (24) @(posedge core_clk);
    hold_reset_on_core(0, 0);
    #(drive_delay);
    release_core_reset();
    drive_ctrl_reset(1'b1);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic forget_core_state();
    transmit_queue.delete();
    queued = transmitted;
    result_queue[0].delete();
    result_queue[1].delete();
    frames_done = '{0, 0};
  endtask

  task automatic read_identity();
    logic [31:0] value;
    for (int port = 0; port < 2; port++) begin
      read_register(port, ADDRESS_ID, value);
      if (value[31:16] !== 16'h4F47 || value[2:0] !== 3'(port) || value[15:12] != 4'd0 || value[7:3] != 5'd0)
        fail($sformatf("s%0d: ID reads %h", port, value));
      lanes = int'(value[11:8]);
      note($sformatf("s%0d: ID %h, instance %0d, %0d lanes", port, value, value[2:0], lanes));
    end
  endtask

  // runs

  task automatic test_smoke();
    run_cases("smoke", "reload_b");
  endtask

  // Keep both instances busy with full tiles, which is also the activity for power.
  task automatic test_workload();
    int bound;
    int cycles;
    slot_percent = 100;
    run_cases("workload_a", "reload_a");
    bound = 700 + 6800 / lanes;
    for (int member = 0; member < 2; member++) begin
      // Each instance sees its frame start and sends its first record three cycles apart from the pair's pins.
      cycles = int'(first_record_edges[member] - start_edges[member]) - PAIR_LATENCY / 2;
      $display("FIGURE tile_cycles_%0d %0d", member, cycles);
      if (cycles > bound) fail($sformatf("instance %0d: tile took %0d cycles, more than %0d", member, cycles, bound));
      else note($sformatf("instance %0d: tile took %0d cycles, bound %0d", member, cycles, bound));
    end
    $display("FIGURE lanes %0d", lanes);
  endtask

  // Let every particle of u_west exit while its slots come rarely, so that its exit queue fills and the lanes stall
  task automatic test_exits();
    slot_percent = 40;
    run_cases("exit_all", "edges");
  endtask

  // Pass every kind of beat through both instances, and let each take only its own.
  task automatic test_chain();
    beat_t beat;
    logic [31:0] limited [9];
    logic [31:0] value;
    note("3,000 beats for instance 0, instance 1, other instances, results and invalid tags");
    for (int count = 0; count < 3000; count++) begin
      beat.data = random_data();
      beat.valid = 1'b1;
      case (random_below(5))
        0: beat.tag = {3'd0, 1'b0, KIND_SLOT};
        1: beat.tag = {3'd1, 1'b0, KIND_SLOT};
        2: beat.tag = {3'(random_below(2)), 1'b1, 4'(random_word())};
        3: begin
          beat.valid = 1'b0;
          beat.tag = {3'(random_below(2)), 1'b0, 4'(random_word())};
        end
        default: beat.tag = {3'd2 + 3'(random_below(6)), 5'(random_word())};
      endcase
      void'(queue_raw(beat));
    end
    wait_queue_empty();
    expect_no_results("pass-through traffic");

    note("unknown kind for instance 0; a particle limit of 4 on s1, then two particle beats for instance 1");
    for (int index = 0; index < 9; index++) limited[index] = RESET_PARAMETERS[index];
    limited[3] = 32'd4;
    apply_parameters(1, limited);
    void'(queue_beat(0, 4'd9, random_data()));
    void'(queue_beat(1, KIND_PARTICLES, random_data()));
    void'(queue_beat(1, KIND_PARTICLES, random_data()));
    wait_queue_empty();
    wait_snapshot();
    expect_register(0, ADDRESS_ERRORS, {27'b0, ERROR_UNKNOWN_KIND}, "ERRORS");
    expect_register(1, ADDRESS_ERRORS, {27'b0, ERROR_PARTICLES}, "ERRORS");
    expect_register(0, ADDRESS_LOADED_COUNT, 32'd0, "LOADED_COUNT");
    expect_register(1, ADDRESS_LOADED_COUNT, 32'd4, "LOADED_COUNT");
    read_register(0, ADDRESS_PARTICLE_LIMIT, value);
    if (value !== 32'h1000) fail($sformatf("s0: PARTICLE_LIMIT reads %h after a write to s1", value));

    note("apply with CLEAR_ERRORS on both ports");
    for (int port = 0; port < 2; port++) begin
      write_register(port, ADDRESS_CONTROL, 32'h3);
      wait_apply_done(port);
    end
    wait_snapshot();
    for (int port = 0; port < 2; port++) expect_register(port, ADDRESS_ERRORS, 32'd0, "ERRORS after CLEAR_ERRORS");
  endtask

  // Write each port with its own values and read both back, the two ports at the same time.
  task automatic axi_port_sequence(input int port);
    logic [31:0] written [9];
    logic [31:0] value;
    logic [1:0] response;
    for (int index = 0; index < 9; index++) begin
      written[index] = random_word() & PARAMETER_MASKS[index];
      write_register(port, ADDRESS_INTERVAL + 12'(4 * index), written[index]);
    end

    // write one byte of INTERVAL and EGO_X
    axi_write(port, ADDRESS_INTERVAL, 32'hFFFFFF5A, 4'b0001, response);
    if (response !== OKAY) fail($sformatf("s%0d: byte write answered %b", port, response));
    written[0] = 32'h5A;
    axi_write(port, ADDRESS_INTERVAL + 12'h4, 32'h000000C3, 4'b0010, response);
    if (response !== OKAY) fail($sformatf("s%0d: byte write answered %b", port, response));

    // leave the lower bytes of INTERVAL and EGO_Y alone, and write PARTICLE_LIMIT a byte at a time
    axi_write(port, ADDRESS_INTERVAL, 32'h0000A500, 4'b0010, response);
    axi_write(port, ADDRESS_INTERVAL + 12'h8, 32'h0000A500, 4'b1110, response);
    axi_write(port, ADDRESS_PARTICLE_LIMIT, 32'h00000F21, 4'b0001, response);
    written[3] = {written[3][31:8], 8'h21};
    axi_write(port, ADDRESS_PARTICLE_LIMIT, 32'h00000A00, 4'b0010, response);
    written[3] = {19'b0, 5'h0A, written[3][7:0]};
    for (int index = 0; index < 9; index++)
      expect_register(port, ADDRESS_INTERVAL + 12'(4 * index), written[index], $sformatf("parameter %0d", index));

    // read the write-only CONTROL as 0, then refuse an unmapped address and a read-only register
    axi_read(port, ADDRESS_CONTROL, value, response);
    if (value !== 32'h0) fail($sformatf("s%0d: CONTROL reads %h", port, value));
    axi_write(port, 12'h034, 32'h1, 4'hF, response);
    if (response !== SLVERR) fail($sformatf("s%0d: write to 034 answered %b", port, response));
    axi_write(port, ADDRESS_ID, 32'h1, 4'hF, response);
    if (response !== SLVERR) fail($sformatf("s%0d: write to ID answered %b", port, response));
    axi_read(port, 12'h0FC, value, response);
    if (response !== SLVERR || value !== 32'h0) fail($sformatf("s%0d: read of 0FC returned %h (%b)", port, value, response));
    write_register(port, ADDRESS_CONTROL, 32'h1);
    wait_apply_done(port);
    wait_sweep_seen();
    expect_register(port, ADDRESS_PHASE, {29'b0, PHASE_IDLE}, "PHASE");
    note($sformatf("s%0d: parameters, byte strobes, errors and apply checked", port));
  endtask

  task automatic test_axi();
    fork
      axi_port_sequence(0);
      axi_port_sequence(1);
    join
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0] response;
    longint fall_edges [2];

    // core reset alone, long enough to read its state
    note("core reset alone while both tiles load");
    read_case(0, "smoke");
    read_case(1, "reload_b");
    load_cases();
    repeat (150) @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    fall_edges[0] = core_edges_passed();
    fall_edges[1] = ctrl_edges_passed();
    forget_core_state();
    repeat (SNAPSHOT_WAIT) @(posedge ctrl_clk);
    for (int port = 0; port < 2; port++) begin
      read_register(port, ADDRESS_STATUS, value);
      if (!(value & STATUS_CORE_RESET)) fail($sformatf("s%0d: STATUS reads %h in a core reset", port, value));
      axi_write(port, ADDRESS_CONTROL, 32'h1, 4'hF, response);
      if (response !== SLVERR) fail($sformatf("s%0d: apply in a core reset answered %b", port, response));
    end
    @(posedge core_clk);
    hold_reset_on_core(fall_edges[0], fall_edges[1]);
    #(drive_delay);
    release_core_reset();
    wait_snapshot();
    for (int port = 0; port < 2; port++) begin
      expect_register(port, ADDRESS_STATUS, STATUS_SNAPSHOT_VALID, "STATUS after the core reset");
      expect_register(port, ADDRESS_LOADED_COUNT, 32'd0, "LOADED_COUNT after the core reset");
    end

    // core reset of the least length, then beats at the second and third edges after it
    note("shortest core reset; particles sampled at the second edge are dropped, at the third taken");
    load_cases();
    repeat (60) @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    forget_core_state();
    hold_reset_on_core(core_edges_passed(), ctrl_edges_passed());
    #(drive_delay);
    release_core_reset();
    @(posedge core_clk);
    void'(queue_beat(0, KIND_PARTICLES, random_data()));
    void'(queue_beat(0, KIND_PARTICLES, random_data()));
    void'(queue_beat(1, KIND_PARTICLES, random_data()));
    wait_queue_empty();
    wait_snapshot();
    expect_register(0, ADDRESS_LOADED_COUNT, 32'd4, "LOADED_COUNT after beats at edges 2 and 3");
    expect_register(1, ADDRESS_LOADED_COUNT, 32'd4, "LOADED_COUNT after a beat at edge 4");

    // control reset alone, with a read presented at the third edge after it
    note("shortest control reset; the core keeps its particles");
    write_register(0, ADDRESS_INTERVAL, 32'h33);
    write_register(1, ADDRESS_INTERVAL, 32'h44);
    @(posedge ctrl_clk);
    #(drive_delay);
    drive_ctrl_reset(1'b0);
    hold_reset_on_ctrl(core_edges_passed(), ctrl_edges_passed());
    #(drive_delay);
    drive_ctrl_reset(1'b1);
    ctrl_release_edge = ctrl_edges_passed() + 1;
    read_after_ctrl_release(ADDRESS_INTERVAL, RESET_PARAMETERS[0], "INTERVAL");
    wait_snapshot();
    for (int port = 0; port < 2; port++) begin
      expect_register(port, ADDRESS_STATUS, STATUS_SNAPSHOT_VALID, "STATUS after the control reset");
      expect_register(port, ADDRESS_LOADED_COUNT, 32'd4, "LOADED_COUNT after the control reset");
    end

    // both resets, then a full frame on each instance
    note("both resets together, then a frame on each instance");
    @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    drive_ctrl_reset(1'b0);
    fall_edges[0] = core_edges_passed();
    fall_edges[1] = ctrl_edges_passed();
    forget_core_state();
    // Bypass the synchronisers for part of the reset, which must hold the chain in reset as well.
    test_mode = 1'b1;
    repeat (CORE_RESET_CYCLES / 2) @(posedge core_clk);
    #(drive_delay);
    test_mode = 1'b0;
    repeat (CORE_RESET_CYCLES / 2) @(posedge core_clk);
    hold_reset_on_core(fall_edges[0], fall_edges[1]);
    #(drive_delay);
    release_core_reset();
    drive_ctrl_reset(1'b1);
    read_identity();
    run_cases("smoke", "reload_b");
  endtask

  // phase drift

  // Queue particle beats for random instances, then let some of them stream.
  task automatic start_particle_traffic(output int beats [2]);
    int member;
    beats = '{0, 0};
    repeat (4 + random_below(28)) begin
      member = random_below(2);
      void'(queue_beat(member, KIND_PARTICLES, random_data()));
      beats[member]++;
    end
    repeat (random_below(40)) @(posedge core_clk);
  endtask

  function automatic beat_t particle_beat(input int member);
    beat_t beat;
    beat.valid = 1'b1;
    beat.tag = {3'(member), 1'b0, KIND_PARTICLES};
    beat.data = random_data();
    return beat;
  endfunction

  task automatic write_both(input logic [11:0] address, input logic [31:0] data [2]);
    fork
      write_register(0, address, data[0]);
      write_register(1, address, data[1]);
    join
  endtask

  task automatic check_drift_state(input int loaded [2], input logic [4:0] errors, input string label);
    wait_snapshot();
    for (int port = 0; port < 2; port++) begin
      expect_register(port, ADDRESS_STATUS, STATUS_SNAPSHOT_VALID, {"STATUS ", label});
      expect_register(port, ADDRESS_PHASE, {29'b0, PHASE_IDLE}, {"PHASE ", label});
      expect_register(port, ADDRESS_FRAME_COUNT, 32'd0, {"FRAME_COUNT ", label});
      expect_register(port, ADDRESS_LOADED_COUNT, 32'(loaded[port]), {"LOADED_COUNT ", label});
      expect_register(port, ADDRESS_EVIDENCE_COUNT, 32'd0, {"EVIDENCE_COUNT ", label});
      expect_register(port, ADDRESS_ERRORS, {27'b0, errors}, {"ERRORS ", label});
    end
  endtask

  // Both resets of the least length in mid traffic. The beat sampled at the
  // second core_clk edge after the release is dropped by u_west, whichever
  // instance it is for.
  task automatic drift_joint_reset(inout int loaded [2]);
    logic [31:0] intervals [2];
    int beats [2];
    int member;
    note("both resets in mid traffic, then a read at the third ctrl_clk edge");
    for (int port = 0; port < 2; port++) intervals[port] = 32'h20 + 32'(random_below(200));
    write_both(ADDRESS_INTERVAL, intervals);
    start_particle_traffic(beats);

    // reset both domains
    @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    drive_ctrl_reset(1'b0);
    forget_core_state();
    hold_reset_on_core(core_edges_passed(), ctrl_edges_passed());
    #(drive_delay);
    release_core_reset();
    drive_ctrl_reset(1'b1);
    ctrl_release_edge = ctrl_edges_passed() + 1;

    // first accesses on both sides
    member = random_below(2);
    queue_after_release(particle_beat(random_below(2)), particle_beat(member));
    read_after_ctrl_release(ADDRESS_INTERVAL, RESET_PARAMETERS[0], "INTERVAL");
    wait (!release_beats_pending);
    wait_queue_empty();
    loaded = '{0, 0};
    loaded[member] = 4;
    check_drift_state(loaded, 5'b0, "after both resets");
  endtask

  // Core reset of the least length in mid traffic. A STATUS read and an apply
  // on each port fall inside it, from the third ctrl_clk edge after the fall.
  task automatic drift_core_reset(inout int loaded [2]);
    logic [31:0] values [2];
    logic [1:0] read_responses [2];
    logic [1:0] write_responses [2];
    longint fall_edges [2];
    int beats [2];
    int member;
    note("core reset in mid traffic, with a STATUS read and an apply inside it");
    start_particle_traffic(beats);
    member = random_below(2);

    // reset the core and meet it from the control side
    @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    forget_core_state();
    fall_edges[0] = core_edges_passed();
    fall_edges[1] = ctrl_edges_passed();
    fork
      begin
        hold_reset_on_core(fall_edges[0], fall_edges[1]);
        #(drive_delay);
        release_core_reset();
        @(posedge core_clk);
        void'(queue_raw(particle_beat(random_below(2))));
        @(posedge core_clk);
        void'(queue_raw(particle_beat(member)));
      end
      begin
        while (ctrl_edges_passed() < fall_edges[1] + 3) @(posedge ctrl_clk);
        fork
          axi_read(0, ADDRESS_STATUS, values[0], read_responses[0]);
          axi_read(1, ADDRESS_STATUS, values[1], read_responses[1]);
          axi_write(0, ADDRESS_CONTROL, 32'h1, 4'hF, write_responses[0]);
          axi_write(1, ADDRESS_CONTROL, 32'h1, 4'hF, write_responses[1]);
        join
      end
    join
    for (int port = 0; port < 2; port++) begin
      if (read_responses[port] !== OKAY || values[port] !== (STATUS_CORE_RESET | STATUS_SNAPSHOT_VALID))
        fail($sformatf("s%0d: STATUS reads %h (%b) in a core reset", port, values[port], read_responses[port]));
      if (write_responses[port] !== SLVERR)
        fail($sformatf("s%0d: apply in a core reset answered %b", port, write_responses[port]));
    end

    wait_queue_empty();
    loaded = '{0, 0};
    loaded[member] = 4;
    check_drift_state(loaded, 5'b0, "after the core reset");
  endtask

  // Control reset of the least length while particle beats stream, which the
  // core must take and keep.
  task automatic drift_ctrl_reset(inout int loaded [2]);
    logic [31:0] intervals [2];
    int beats [2];
    note("control reset while particles stream, then a read at the third ctrl_clk edge");
    for (int port = 0; port < 2; port++) intervals[port] = 32'h20 + 32'(random_below(200));
    write_both(ADDRESS_INTERVAL, intervals);
    start_particle_traffic(beats);

    // reset the control side
    @(posedge ctrl_clk);
    #(drive_delay);
    drive_ctrl_reset(1'b0);
    hold_reset_on_ctrl(core_edges_passed(), ctrl_edges_passed());
    #(drive_delay);
    drive_ctrl_reset(1'b1);
    ctrl_release_edge = ctrl_edges_passed() + 1;

    // registers back at their reset values, core state kept
    read_after_ctrl_release(ADDRESS_INTERVAL, RESET_PARAMETERS[0], "INTERVAL");
    for (int port = 0; port < 2; port++)
      for (int index = 0; index < 9; index++)
        expect_register(port, ADDRESS_INTERVAL + 12'(4 * index), RESET_PARAMETERS[index],
                        $sformatf("parameter %0d after the control reset", index));
    wait_queue_empty();
    for (int member = 0; member < 2; member++) loaded[member] += 4 * beats[member];
    check_drift_state(loaded, 5'b0, "after the control reset");
  endtask

  // Apply a particle limit one beat above the loaded count and send two beats
  // to each instance, so that only the first is taken once the core holds the apply.
  task automatic drift_apply(inout int loaded [2]);
    logic [31:0] values [2][9];
    note("apply of a particle limit one beat above the loaded count");
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < 9; index++) values[port][index] = random_word() & PARAMETER_MASKS[index];
      values[port][3] = 32'(loaded[port] + 4);
    end
    fork
      apply_parameters(0, values[0]);
      apply_parameters(1, values[1]);
    join
    for (int port = 0; port < 2; port++)
      for (int index = 0; index < 9; index++)
        expect_register(port, ADDRESS_INTERVAL + 12'(4 * index), values[port][index], $sformatf("parameter %0d after the apply", index));

    // send two beats to each instance
    for (int beat = 0; beat < 2; beat++)
      for (int member = 0; member < 2; member++) void'(queue_beat(member, KIND_PARTICLES, random_data()));
    wait_queue_empty();
    for (int member = 0; member < 2; member++) loaded[member] += 4;
    check_drift_state(loaded, ERROR_PARTICLES, "after the apply");
  endtask

  // Repeat resets, applies and snapshots until the ctrl_clk edges have moved
  // through two core_clk periods against the core edges, then run a frame on
  // each instance.
  task automatic test_drift();
    real slip;
    real moved;
    longint first_ctrl_edge;
    int steps;
    int loaded [2];

    // phase moved by each ctrl_clk cycle
    slip = ctrl_period - core_period * $floor(ctrl_period / core_period + 0.5);
    if (slip < 0.0) slip = -slip;
    if (slip < 0.0005) begin
      fatal("the clocks hold one phase, so there is no drift to sweep");
      return;
    end
    note($sformatf("ctrl_clk edges move %0.3f ns a cycle against core_clk", slip));

    // rotate through the crossings until the phase has swept two core periods
    first_ctrl_edge = ctrl_edges_passed();
    steps = 0;
    moved = 0.0;
    loaded = '{0, 0};
    while (moved < 2.0 * core_period || steps < 8) begin
      case (steps % 4)
        0: drift_joint_reset(loaded);
        1: drift_core_reset(loaded);
        2: drift_ctrl_reset(loaded);
        default: drift_apply(loaded);
      endcase
      steps++;
      moved = real'(ctrl_edges_passed() - first_ctrl_edge) * slip;
    end
    note($sformatf("%0d steps moved the phase by %0.3f ns, %0.2f core periods", steps, moved, moved / core_period));

    // clear the errors, then a frame on each instance
    fork
      begin
        write_register(0, ADDRESS_CONTROL, 32'h3);
        wait_apply_done(0);
      end
      begin
        write_register(1, ADDRESS_CONTROL, 32'h3);
        wait_apply_done(1);
      end
    join
    wait_snapshot();
    for (int port = 0; port < 2; port++) expect_register(port, ADDRESS_ERRORS, 32'd0, "ERRORS after CLEAR_ERRORS");
    run_cases("smoke", "reload_b");
  endtask

  // main

  initial begin : main
    real watchdog_time;
    real phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // A run may give its own core period ahead of the one that sign-off appends, because $value$plusargs returns the first match.
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ctrl_period_ns=%f", ctrl_period));
    core_period = $floor(core_period * 1000.0 + 0.5) / 1000.0;
    ctrl_period = $floor(ctrl_period * 1000.0 + 0.5) / 1000.0;
    ctrl_start = core_start + 0.3 * core_period;

    // A run can fix the phase, for example with ctrl_clk edges on core_clk
    // edges or drive points, where the order of simultaneous events decides.
    if ($value$plusargs("ctrl_phase_ns=%f", phase)) ctrl_start = core_start + phase;

    random_state = (seed * 32'h9E3779B9) ^ 32'h5DEECE66;
    for (int index = 0; index < test_name.len(); index++) random_state = random_state * 31 + 32'(test_name[index]);
    if (random_state == 0) random_state = 32'h1;
    $display("[%s] seed %0d, core_clk %0.3f ns, ctrl_clk %0.3f ns", test_name, seed, core_period, ctrl_period);

    // start the clocks and the watchdog
    // The watchdog counts in the longer of a core period and half a control
    // period, because every test mixes work on both clocks.
    watchdog_time = 60000 * (core_period > ctrl_period / 2.0 ? core_period : ctrl_period / 2.0);
    fork
      run_clock(core_start, core_period, 1'b1);
      run_clock(ctrl_start, ctrl_period, 1'b0);
      begin
        #(watchdog_time);
        fatal($sformatf("watchdog after %0.0f ns", watchdog_time));
      end
    join_none

    power_on();
    read_identity();
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "chain": test_chain();
      "axi": test_axi();
      "resets": test_resets();
      "prior": test_prior();
      "exits": test_exits();
      "drift": test_drift();
      default: fatal({"unknown test ", test_name});
    endcase
    expect_no_results("the last step");

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  end

endmodule
