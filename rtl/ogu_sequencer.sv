// Frame sequencer

module ogu_sequencer
  import ogu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // commands and errors from ingress
  input  logic frame_start,
  input  logic unload,
  input  logic tile_clear,
  input  logic [3:0] error_set,
  input  logic [12:0] loaded_count,
  input  logic [12:0] live_count,
  input  logic [7:0] evidence_count,
  output logic [2:0] phase,
  output logic frame_start_held,
  output logic evidence_clear,

  // parameter snapshot from the control side
  input  logic params_take,
  input  params_t params_snapshot,
  output logic [12:0] particle_limit,

  // datapath
  output logic sweep_start,
  input  logic sweep_busy,
  output logic predict_start,
  input  logic predict_done,
  output logic fuse_start,
  input  logic fuse_done,
  output logic [7:0] interval,
  output logic [7:0] ego_x,
  output logic [7:0] ego_y,
  output logic [3:0][15:0] seeds,

  // egress
  output logic send_start,
  input  logic send_done,
  output logic unload_start,
  input  logic unload_done,
  input  logic [2:0] exit_step,

  output status_t status
);

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_ISSUED,
    SWEEP_RUNNING
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic sweep_request;
  logic sweep_end;
  logic frame_begin;
  logic predict_finished;
  logic predict_running;
  logic [15:0] frame_cycles;
  logic [15:0] frame_cycles_next;
  logic [15:0] frame_count;
  logic [12:0] exit_count;
  logic [4:0] errors;
  logic [4:0] error_new;
  logic overrun;

  logic [7:0] pending_interval;
  logic [7:0] pending_ego_x;
  logic [7:0] pending_ego_y;
  logic [12:0] pending_particle_limit;
  logic [15:0] pending_cycle_limit;
  logic [3:0][15:0] pending_seeds;
  logic [15:0] cycle_limit;
  logic pending_clk;
  logic active_clk;

  // Sweep after reset and tile clear
  // A tile clear during the sweep is kept as a request and runs a second full sweep once the
  // current one ends, because the scatter banks take a sweep start only when idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_request <= 1'b1;
    end else if (tile_clear) begin
      sweep_request <= 1'b1;
    end else if (sweep_state == SWEEP_IDLE) begin
      sweep_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_IDLE;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_request) begin
            sweep_state <= SWEEP_ISSUED;
            sweep_start <= 1'b1;
          end
        end
        SWEEP_ISSUED: begin
          if (sweep_busy) begin
            sweep_state <= SWEEP_RUNNING;
          end
        end
        default: begin
          if (!sweep_busy) begin
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase
    end
  end

  assign sweep_end = (phase == PHASE_SWEEP) && (sweep_state == SWEEP_RUNNING) && !sweep_busy
                   && !sweep_request && !tile_clear;

  // Hold a frame start during the sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_held <= 1'b0;
    end else if (sweep_end) begin
      frame_start_held <= 1'b0;
    end else if (frame_start && (phase == PHASE_SWEEP)) begin
      frame_start_held <= 1'b1;
    end
  end

  assign frame_begin = (frame_start && (phase == PHASE_IDLE)) || (sweep_end && (frame_start_held || frame_start));
  assign predict_finished = predict_done || !predict_running;

  // Step through the phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_SWEEP;
      predict_start <= 1'b0;
      fuse_start <= 1'b0;
      send_start <= 1'b0;
      unload_start <= 1'b0;
      predict_running <= 1'b0;
    end else begin
      predict_start <= 1'b0;
      fuse_start <= 1'b0;
      send_start <= 1'b0;
      unload_start <= 1'b0;
      case (phase)
        PHASE_SWEEP: begin
          if (frame_begin) begin
            phase <= PHASE_PREDICT;
            predict_start <= 1'b1;
            predict_running <= 1'b1;
          end else if (sweep_end) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_IDLE: begin
          if (tile_clear) begin
            phase <= PHASE_SWEEP;
          end else if (frame_begin) begin
            phase <= PHASE_PREDICT;
            predict_start <= 1'b1;
            predict_running <= 1'b1;
          end else if (unload) begin
            phase <= PHASE_UNLOAD;
            unload_start <= 1'b1;
          end
        end
        PHASE_PREDICT: begin
          if (predict_done) begin
            predict_running <= 1'b0;
          end
          if (predict_finished && (evidence_count == 8'd128)) begin
            phase <= PHASE_FUSE;
            fuse_start <= 1'b1;
          end
        end
        PHASE_FUSE: begin
          if (fuse_done) begin
            phase <= PHASE_SEND;
            send_start <= 1'b1;
          end
        end
        PHASE_SEND: begin
          if (send_done) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          if (unload_done) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Clear the evidence count on the edge at which send ends, so that the first beat in idle counts from 0
  assign evidence_clear = (phase == PHASE_SEND) && send_done;

  // Count cycles from the frame start to the last record write
  assign frame_cycles_next = (frame_cycles == 16'hFFFF) ? frame_cycles : frame_cycles + 16'd1;
  assign overrun = fuse_done && (phase == PHASE_FUSE) && (frame_cycles_next > cycle_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cycles <= 16'd0;
    end else if (frame_begin) begin
      frame_cycles <= 16'd0;
    end else if ((phase == PHASE_PREDICT) || (phase == PHASE_FUSE)) begin
      frame_cycles <= frame_cycles_next;
    end
  end

  // Count frames and exits
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 16'd0;
    end else if (fuse_done && (phase == PHASE_FUSE)) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_begin) begin
      exit_count <= 13'd0;
    end else begin
      exit_count <= exit_count + {10'd0, exit_step};
    end
  end

  // Collect sticky errors
  always_comb begin
    error_new = {1'b0, error_set};
    error_new[ERROR_OVERRUN] = overrun;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 5'd0;
    end else if (params_take && params_snapshot.clear_errors) begin
      errors <= error_new;
    end else begin
      errors <= errors | error_new;
    end
  end

  // Load the pending set on an apply
  ogu_clock_gate u_pending_gate (
    .clk(clk),
    .rst(rst),
    .enable(params_take),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_interval <= RESET_INTERVAL;
      pending_ego_x <= 8'd0;
      pending_ego_y <= 8'd0;
      pending_particle_limit <= RESET_PARTICLE_LIMIT;
      pending_cycle_limit <= RESET_CYCLE_LIMIT;
      pending_seeds <= {RESET_SEED3, RESET_SEED2, RESET_SEED1, RESET_SEED0};
    end else begin
      pending_interval <= params_snapshot.interval;
      pending_ego_x <= params_snapshot.ego_x;
      pending_ego_y <= params_snapshot.ego_y;
      pending_particle_limit <= params_snapshot.particle_limit;
      pending_cycle_limit <= params_snapshot.cycle_limit;
      pending_seeds <= {params_snapshot.seed3, params_snapshot.seed2, params_snapshot.seed1, params_snapshot.seed0};
    end
  end

  assign particle_limit = pending_particle_limit;

  // Load the active set at the frame start
  ogu_clock_gate u_active_gate (
    .clk(clk),
    .rst(rst),
    .enable(frame_begin),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      interval <= RESET_INTERVAL;
      ego_x <= 8'd0;
      ego_y <= 8'd0;
      cycle_limit <= RESET_CYCLE_LIMIT;
      seeds <= {RESET_SEED3, RESET_SEED2, RESET_SEED1, RESET_SEED0};
    end else begin
      interval <= pending_interval;
      ego_x <= pending_ego_x;
      ego_y <= pending_ego_y;
      cycle_limit <= pending_cycle_limit;
      seeds <= pending_seeds;
    end
  end

  // Gather the status
  assign status.errors = errors;
  assign status.evidence_count = evidence_count;
  assign status.frame_cycles = frame_cycles;
  assign status.exit_count = exit_count;
  assign status.live_count = live_count;
  assign status.loaded_count = loaded_count;
  assign status.frame_count = frame_count;
  assign status.phase = phase;

endmodule
