// Chain ingress

module ogu_ingress
  import ogu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic consume,
  input  logic [3:0] consume_kind,
  input  logic [127:0] consume_data,

  input  logic [2:0] phase,
  input  logic frame_start_held,
  input  logic [12:0] particle_limit,
  input  logic evidence_clear,
  input  logic [2:0] exit_step,

  output logic frame_start,
  output logic unload,
  output logic tile_clear,
  output logic [3:0] error_set,

  output logic load_valid,
  output logic [9:0] load_beat,
  output logic [127:0] load_data,
  output logic evidence_write,
  output logic [6:0] evidence_beat,

  output logic [12:0] loaded_count,
  output logic [12:0] live_count,
  output logic [7:0] evidence_count
);

  typedef struct packed {
    logic particles;
    logic evidence;
    logic frame_start;
    logic unload;
    logic tile_clear;
    logic unknown;
  } command_t;

  command_t decoded;
  command_t command;
  logic [127:0] command_data;
  logic [2:0] command_live;
  logic command_clk;
  logic data_clk;
  logic payload;
  logic [2:0] beat_live;

  logic phase_sweep;
  logic phase_idle;
  logic phase_predict;
  logic [12:0] limit;
  logic [12:0] loaded_next;
  logic particles_in_phase;
  logic particles_taken;
  logic evidence_in_phase;
  logic evidence_taken;
  logic frame_start_in_phase;
  logic tile_clear_in_phase;
  logic command_taken;

  // Count nonzero weights of the beat
  always_comb begin
    beat_live = 3'd0;
    for (int i = 0; i < 4; i++) begin
      beat_live = beat_live + {2'd0, consume_data[32*i+28+:4] != 4'd0};
    end
  end

  // Decode the consumed beat
  always_comb begin
    decoded = '0;
    if (consume) begin
      case (consume_kind)
        KIND_SLOT: decoded = '0;
        KIND_PARTICLES: decoded.particles = 1'b1;
        KIND_EVIDENCE: decoded.evidence = 1'b1;
        KIND_FRAME_START: decoded.frame_start = 1'b1;
        KIND_UNLOAD: decoded.unload = 1'b1;
        KIND_TILE_CLEAR: decoded.tile_clear = 1'b1;
        default: decoded.unknown = 1'b1;
      endcase
    end
  end

  // Register the command
  always_ff @(posedge clk) begin
    if (rst) begin
      command <= '0;
    end else begin
      command <= decoded;
    end
  end

  // Keep the payload of particle and evidence beats
  assign payload = decoded.particles || decoded.evidence;

  ogu_clock_gate u_command_gate (
    .clk(clk),
    .rst(rst),
    .enable(payload),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_data <= consume_data;
    command_live <= beat_live;
  end

  // Check phase and limits
  assign phase_sweep = (phase == PHASE_SWEEP);
  assign phase_idle = (phase == PHASE_IDLE);
  assign phase_predict = (phase == PHASE_PREDICT);

  assign limit = (particle_limit > 13'(SLOTS)) ? 13'(SLOTS) : particle_limit;
  assign loaded_next = loaded_count + 13'd4;

  assign particles_in_phase = phase_sweep || phase_idle;
  assign particles_taken = command.particles && particles_in_phase && (loaded_next <= limit);
  assign evidence_in_phase = phase_sweep || phase_idle || phase_predict;
  assign evidence_taken = command.evidence && evidence_in_phase && (evidence_count < 8'd128);
  assign frame_start_in_phase = phase_idle || (phase_sweep && !frame_start_held);
  assign tile_clear_in_phase = phase_sweep || phase_idle;

  // Pass commands to the sequencer
  assign frame_start = command.frame_start && frame_start_in_phase;
  assign unload = command.unload && phase_idle;
  assign tile_clear = command.tile_clear && tile_clear_in_phase;

  // Flag errors
  always_ff @(posedge clk) begin
    if (rst) begin
      error_set <= 4'd0;
    end else begin
      error_set[ERROR_UNKNOWN_KIND] <= command.unknown;
      error_set[ERROR_PHASE] <= (command.particles && !particles_in_phase)
                              || (command.evidence && !evidence_in_phase)
                              || (command.frame_start && !frame_start_in_phase)
                              || (command.unload && !phase_idle)
                              || (command.tile_clear && !tile_clear_in_phase);
      error_set[ERROR_PARTICLES] <= command.particles && particles_in_phase && (loaded_next > limit);
      error_set[ERROR_EVIDENCE] <= command.evidence && evidence_in_phase && (evidence_count >= 8'd128);
    end
  end

  // Drive the load and evidence ports
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      evidence_write <= 1'b0;
    end else begin
      load_valid <= particles_taken;
      evidence_write <= evidence_taken;
    end
  end

  assign command_taken = particles_taken || evidence_taken;

  ogu_clock_gate u_data_gate (
    .clk(clk),
    .rst(rst),
    .enable(command_taken),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    load_data <= command_data;
    load_beat <= loaded_count[11:2];
    evidence_beat <= evidence_count[6:0];
  end

  // Count loaded and live slots
  always_ff @(posedge clk) begin
    if (rst || tile_clear) begin
      loaded_count <= 13'd0;
      live_count <= 13'd0;
    end else if (particles_taken) begin
      loaded_count <= loaded_next;
      live_count <= live_count + {10'd0, command_live} - {10'd0, exit_step};
    end else begin
      live_count <= live_count - {10'd0, exit_step};
    end
  end

  // Count evidence beats
  always_ff @(posedge clk) begin
    if (rst || tile_clear || evidence_clear) begin
      evidence_count <= 8'd0;
    end else if (evidence_taken) begin
      evidence_count <= evidence_count + 8'd1;
    end
  end

endmodule
