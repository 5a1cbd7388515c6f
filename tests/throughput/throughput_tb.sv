// Tile throughput testbench

module throughput_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // chain codes
  localparam logic [2:0] INSTANCE = 3'd0;
  localparam logic [3:0] KIND_SLOT = 4'd0;
  localparam logic [3:0] KIND_PARTICLES = 4'd1;
  localparam logic [3:0] KIND_EVIDENCE = 4'd2;
  localparam logic [3:0] KIND_FRAME_START = 4'd3;
  localparam logic [3:0] KIND_TILE_CLEAR = 4'd5;
  localparam logic [3:0] RESULT_EXIT = 4'd1;
  localparam logic [3:0] RESULT_RECORDS = 4'd2;
  localparam logic [3:0] RESULT_STATUS = 4'd4;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_EGO_X = 12'h014;
  localparam logic [11:0] ADDRESS_EGO_Y = 12'h018;

  // tile sizes
  localparam int PARTICLES = 4096;
  localparam int RECORD_BEATS = 512;
  localparam int EVIDENCE_BEATS = 128;

  // The status beat follows the last record beat within a few cycles, so a frame that has sent its first record
  // and not its status after this many cycles is broken.
  localparam int SEND_CYCLES = 1024;

  // run settings
  string mode = "random";
  int variant = 0;
  int tiles = 60;
  int unsigned seed = 1;
  int watchdog = 10000;
  real core_period = 0.889;
  real ctrl_period = 1.778;
  real ctrl_phase = 0.3;
  int lanes;
  int goal;

  // DUT ports
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic west_valid = 1'b0;
  logic [7:0] west_tag = '0;
  logic [127:0] west_data = '0;
  logic east_valid;
  logic [7:0] east_tag;
  logic [127:0] east_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_out;

  ogu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .inst_id(INSTANCE),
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
    .s_axi_wstrb(4'hF),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks
  task automatic run_core_clock();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  endtask

  task automatic run_ctrl_clock();
    #(ctrl_phase);
    forever #(ctrl_period / 2.0) ctrl_clk = ~ctrl_clk;
  endtask

  // An edge is numbered by the count read at it, which is also the number of the edge that samples a beat
  // driven after it.
  longint core_edge = 0;
  always @(posedge core_clk) core_edge <= core_edge + 1;

  // random numbers
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // west driver
  // Slot beats fill every cycle that has nothing queued, because the goal assumes a slot in every cycle.
  logic [136:0] send_queue [$];
  longint frame_start_edge = -1;

  function automatic logic [136:0] beat(input logic [3:0] kind, input logic [127:0] data);
    return {1'b1, INSTANCE, 1'b0, kind, data};
  endfunction

  always @(posedge core_clk) begin
    logic [136:0] next;
    #0.1;
    next = beat(KIND_SLOT, '0);
    if (send_queue.size() > 0) next = send_queue.pop_front();
    if (next[131:128] == KIND_FRAME_START) frame_start_edge = core_edge;
    {west_valid, west_tag, west_data} = next;
  end

  // east monitor
  int exit_count;
  int exit_weight;
  int record_count;
  int record_mass;
  int other_count;
  longint first_record_edge;
  bit status_seen;
  logic [127:0] status;

  task automatic clear_results();
    exit_count = 0;
    exit_weight = 0;
    record_count = 0;
    record_mass = 0;
    other_count = 0;
    first_record_edge = -1;
    status_seen = 1'b0;
    status = '0;
  endtask

  always @(posedge core_clk) begin
    if (east_valid && east_tag[4] && east_tag[7:5] == INSTANCE) begin
      case (east_tag[3:0])
        RESULT_EXIT: begin
          exit_count++;
          exit_weight += int'(east_data[31:28]);
        end
        RESULT_RECORDS: begin
          if (record_count == 0) first_record_edge = core_edge;
          record_count++;
          for (int record = 0; record < 4; record++) record_mass += int'(east_data[32 * record +: 16]);
        end
        RESULT_STATUS: begin
          status_seen = 1'b1;
          status = east_data;
        end
        default: other_count++;
      endcase
    end
  end

  // AXI4-Lite master
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;
    @(posedge ctrl_clk);
    #0.2;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!address_taken || !data_taken) begin
      @(posedge ctrl_clk);
      if (s_axi_awvalid && s_axi_awready) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_taken = 1'b1;
      if (++waited > 100) $fatal(1, "write of %h to %h not taken", data, address);
      #0.2;
      s_axi_awvalid = !address_taken;
      s_axi_wvalid = !data_taken;
    end
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      if (++waited > 100) $fatal(1, "no response to the write of %h to %h", data, address);
    end while (!s_axi_bvalid);
    if (s_axi_bresp != 2'b00) $fatal(1, "write of %h to %h answered %b", data, address, s_axi_bresp);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge ctrl_clk);
    #0.2;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      if (++waited > 100) $fatal(1, "read of %h not taken", address);
    end while (!s_axi_arready);
    #0.2;
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      if (++waited > 100) $fatal(1, "no response to the read of %h", address);
    end while (!s_axi_rvalid);
    if (s_axi_rresp != 2'b00) $fatal(1, "read of %h answered %b", address, s_axi_rresp);
    data = s_axi_rdata;
  endtask

  // tile contents
  function automatic logic [31:0] particle(input int cell_index, input int sub_x, input int sub_y,
                                           input int velocity_x, input int velocity_y, input int weight);
    return {4'(weight), 4'(velocity_y), 5'(velocity_x), 4'(sub_y), 4'(sub_x), 5'(cell_index / 64),
            6'(cell_index % 64)};
  endfunction

  function automatic logic [31:0] random_particle(input int cell_index);
    int sub_x = random_range(0, 15);
    int sub_y = random_range(0, 15);
    int velocity_x = random_range(0, 31);
    int velocity_y = random_range(0, 15);
    int weight = random_range(1, 15);
    return particle(cell_index, sub_x, sub_y, velocity_x, velocity_y, weight);
  endfunction

  // Lattice slots are in cell order, two a cell, so that neighbouring slots meet on the same scatter banks.
  function automatic logic [31:0] tile_particle(input int slot);
    if (mode == "random") return random_particle(random_range(0, 2047));
    if (variant == 0) return particle(slot / 2, (slot % 2) ? 12 : 4, (slot % 2) ? 12 : 4, 0, 0, 8);
    return random_particle(slot / 2);
  endfunction

  // Run one frame on a freshly loaded tile
  task automatic run_tile(input int tile, input int ego_x, input int ego_y, output int cycles);
    logic [31:0] words [PARTICLES];
    logic [31:0] value;
    int loaded_weight;
    int waited;

    // apply the ego offset
    write_register(ADDRESS_EGO_X, 32'(ego_x) & 32'hFF);
    write_register(ADDRESS_EGO_Y, 32'(ego_y) & 32'hFF);
    write_register(ADDRESS_CONTROL, 32'h1);
    waited = 0;
    do begin
      read_register(ADDRESS_STATUS, value);
      if (++waited > 50) $fatal(1, "tile %0d: APPLY_BUSY stays 1", tile);
    end while (value[0]);

    // load the tile and its evidence
    loaded_weight = 0;
    for (int slot = 0; slot < PARTICLES; slot++) begin
      words[slot] = tile_particle(slot);
      loaded_weight += int'(words[slot][31:28]);
    end
    clear_results();
    frame_start_edge = -1;
    send_queue.push_back(beat(KIND_TILE_CLEAR, '0));
    for (int index = 0; index < PARTICLES / 4; index++)
      send_queue.push_back(beat(KIND_PARTICLES, {words[4 * index + 3], words[4 * index + 2], words[4 * index + 1],
                                                 words[4 * index]}));
    for (int index = 0; index < EVIDENCE_BEATS; index++) send_queue.push_back(beat(KIND_EVIDENCE, '0));

    // start the frame a few slots after the last evidence beat
    repeat (8) send_queue.push_back(beat(KIND_SLOT, '0));
    send_queue.push_back(beat(KIND_FRAME_START, '0));
    while (frame_start_edge < 0) @(posedge core_clk);

    // wait for the first record beat and the status beat
    while (first_record_edge < 0) begin
      @(posedge core_clk);
      if (core_edge - frame_start_edge > watchdog)
        $fatal(1, "tile %0d: no record beat within %0d cycles of the frame start", tile, watchdog);
    end
    while (!status_seen) begin
      @(posedge core_clk);
      if (core_edge - first_record_edge > SEND_CYCLES)
        $fatal(1, "tile %0d: no status beat within %0d cycles of the first record beat", tile, SEND_CYCLES);
    end
    cycles = int'(first_record_edge - frame_start_edge);

    // check the frame's results
    if (record_count != RECORD_BEATS)
      $fatal(1, "tile %0d: %0d record beats, expected %0d", tile, record_count, RECORD_BEATS);
    if (other_count != 0) $fatal(1, "tile %0d: %0d result beats of an unexpected kind", tile, other_count);
    if (status[15:0] != 16'(tile + 1)) $fatal(1, "tile %0d: status beat counts frame %0d", tile, status[15:0]);
    if (status[31:16] != 16'(PARTICLES)) $fatal(1, "tile %0d: status beat shows %0d loaded", tile, status[31:16]);
    if (status[63:48] != 16'(exit_count))
      $fatal(1, "tile %0d: status beat counts %0d exits, %0d exit beats seen", tile, status[63:48], exit_count);
    if (status[68:64] != 5'd0) $fatal(1, "tile %0d: status beat shows errors %b", tile, status[68:64]);
    if (record_mass + exit_weight != loaded_weight)
      $fatal(1, "tile %0d: record mass %0d and exit weight %0d, loaded weight %0d", tile, record_mass, exit_weight,
             loaded_weight);

    // let the sequencer return to idle
    repeat (4) @(posedge core_clk);
  endtask

  // main
  initial begin : main
    logic [31:0] identity;
    int ego_values [13] = '{-128, -112, -96, -64, -32, -16, 0, 16, 32, 64, 96, 112, 127};
    int cycles;
    int worst;
    int worst_tile;
    int worst_ego_x;
    int worst_ego_y;
    int over_goal;
    int count;
    string note;

    // read the run's settings
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("variant=%d", variant));
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog));
    void'($value$plusargs("core=%f", core_period));
    void'($value$plusargs("ctrl=%f", ctrl_period));
    if (mode != "random" && mode != "lattice") $fatal(1, "unknown mode %s", mode);
    if (variant != 0 && variant != 1) $fatal(1, "unknown lattice variant %0d", variant);
    random_state = (seed * 32'h9E3779B9) ^ 32'h5DEECE66;
    if (random_state == 0) random_state = 32'h1;

    // start the clocks and reset both domains
    fork
      run_core_clock();
      run_ctrl_clock();
    join_none
    repeat (20) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);

    // read the lane count
    read_register(ADDRESS_ID, identity);
    if (identity[31:16] != 16'h4F47) $fatal(1, "ID reads %h", identity);
    lanes = int'(identity[11:8]);
    goal = 700 + 6800 / lanes;
    count = (mode == "lattice") ? 13 * 13 : tiles;
    $display("throughput: %s tiles, variant %0d, lanes %0d, %0d tiles, seed %0d, core_clk %0.3f ns, goal %0d",
             mode, variant, lanes, count, seed, core_period, goal);

    // run the tiles
    worst = 0;
    worst_tile = 0;
    worst_ego_x = 0;
    worst_ego_y = 0;
    over_goal = 0;
    for (int tile = 0; tile < count; tile++) begin
      int ego_x;
      int ego_y;
      if (mode == "lattice") begin
        ego_x = ego_values[tile / 13];
        ego_y = ego_values[tile % 13];
      end else begin
        ego_x = random_range(-128, 127);
        ego_y = random_range(-128, 127);
      end
      run_tile(tile, ego_x, ego_y, cycles);
      note = "";
      if (cycles > goal) begin
        note = ", over the goal";
        over_goal++;
      end
      $display("%s lanes %0d tile %0d ego %0d %0d: %0d cycles, %0d exits%s", mode, lanes, tile, ego_x, ego_y, cycles,
               exit_count, note);
      if (cycles > worst) begin
        worst = cycles;
        worst_tile = tile;
        worst_ego_x = ego_x;
        worst_ego_y = ego_y;
      end
    end

    // report the worst tile
    $display("%s lanes %0d: worst tile %0d at ego %0d %0d, %0d of %0d tiles over the goal", mode, lanes, worst_tile,
             worst_ego_x, worst_ego_y, over_goal, count);
    $display("WORST %s lanes %0d: %0d cycles, goal %0d", mode, lanes, worst, goal);
    $finish;
  end

endmodule
