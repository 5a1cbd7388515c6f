// Chain egress

module ogu_egress
  import ogu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [2:0] inst_id,

  // chain slot and result
  input  logic consume,
  output logic result_valid,
  output logic [7:0] result_tag,
  output logic [127:0] result_data,

  // exits from the lanes
  input  logic [LANES-1:0] exit_valid,
  input  logic [LANES-1:0][47:0] exit_data,
  output logic exit_hold,
  output logic [2:0] exit_step,

  // sequencer
  input  logic send_start,
  output logic send_done,
  input  logic unload_start,
  output logic unload_done,
  input  logic [15:0] frame_count,
  input  logic [12:0] loaded_count,
  input  logic [12:0] live_count,
  input  logic [12:0] exit_count,
  input  logic [4:0] errors,

  // record and particle reads
  output logic tb_read,
  output logic [8:0] tb_read_word,
  input  logic [127:0] tb_read_data,
  output logic unload_read,
  output logic [9:0] unload_beat,
  input  logic [127:0] unload_data
);

  // Size the exit queue
  // The hold is raised while fewer than QUEUE_ROOM entries are free. That covers the exits of the
  // cycle that sets the hold register, the cycle before the lanes sample it, and EXITS_IN_FLIGHT
  // more from every lane.
  localparam int QUEUE_ROOM = LANES * (EXITS_IN_FLIGHT + 2);
  localparam int QUEUE_DEPTH = 2 ** $clog2(QUEUE_ROOM + LANES);
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int STREAM_DEPTH = 3;

  typedef enum logic [1:0] {
    STREAM_NONE,
    STREAM_SEND,
    STREAM_UNLOAD
  } stream_t;

  logic [QUEUE_DEPTH-1:0][47:0] queue;
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [QUEUE_DEPTH-1:0][47:0] queue_input;
  logic [LANES-1:0][QUEUE_BITS-1:0] lane_slot;
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS:0] queue_count;
  logic [QUEUE_BITS:0] queue_count_next;
  logic [2:0] push_count;
  logic exit_ready;
  logic pop_exit;

  stream_t stream;
  logic [10:0] stream_total;
  logic [10:0] issued;
  logic [10:0] popped;
  logic read_pending;
  logic read_issue;
  logic [STREAM_DEPTH-1:0][127:0] fifo;
  logic [STREAM_DEPTH-1:0] fifo_clk;
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  logic [1:0] fifo_count;
  logic [127:0] fifo_input;
  logic [127:0] unload_masked;
  logic stream_ready;
  logic pop_stream;
  logic status_ready;
  logic send_status;
  logic result_clk;
  logic [127:0] status_word;

  // Place the exits of a cycle in consecutive entries
  always_comb begin
    push_count = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      lane_slot[k] = write_pointer + QUEUE_BITS'(push_count);
      push_count = push_count + {2'd0, exit_valid[k]};
    end
  end

  // Store exits, clocking only the entries written
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    always_comb begin
      queue_write[i] = 1'b0;
      queue_input[i] = exit_data[0];
      for (int k = 0; k < LANES; k++) begin
        if (exit_valid[k] && (lane_slot[k] == QUEUE_BITS'(i))) begin
          queue_write[i] = 1'b1;
          queue_input[i] = exit_data[k];
        end
      end
    end

    ogu_clock_gate u_gate (
      .clk(clk),
      .rst(rst),
      .enable(queue_write[i]),
      .scan_en(scan_en),
      .gated_clk(queue_clk[i])
    );

    logic [47:0] entry;

    always_ff @(posedge queue_clk[i]) begin
      entry <= queue_input[i];
    end

    assign queue[i] = entry;
  end

  // Update the pointers and the hold
  assign exit_ready = (queue_count != '0);
  assign pop_exit = consume && exit_ready;
  assign queue_count_next = queue_count + (QUEUE_BITS + 1)'(push_count) - {{QUEUE_BITS{1'b0}}, pop_exit};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      exit_hold <= 1'b0;
      exit_step <= 3'd0;
    end else begin
      write_pointer <= write_pointer + QUEUE_BITS'(push_count);
      read_pointer <= read_pointer + QUEUE_BITS'(pop_exit);
      queue_count <= queue_count_next;
      exit_hold <= (queue_count_next > (QUEUE_BITS + 1)'(QUEUE_DEPTH - QUEUE_ROOM));
      exit_step <= push_count;
    end
  end

  // Read records or particles ahead of the slots
  assign read_issue = (stream != STREAM_NONE) && (issued != stream_total)
                    && ({1'b0, fifo_count} + {2'd0, read_pending} < 3'(STREAM_DEPTH));
  assign tb_read = read_issue && (stream == STREAM_SEND);
  assign tb_read_word = issued[8:0];
  assign unload_read = read_issue && (stream == STREAM_UNLOAD);
  assign unload_beat = issued[9:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stream <= STREAM_NONE;
      stream_total <= 11'd0;
      issued <= 11'd0;
      popped <= 11'd0;
      read_pending <= 1'b0;
      send_done <= 1'b0;
      unload_done <= 1'b0;
    end else begin
      send_done <= 1'b0;
      unload_done <= 1'b0;
      read_pending <= read_issue;
      if (send_start) begin
        stream <= STREAM_SEND;
        stream_total <= 11'(CELLS / 4);
        issued <= 11'd0;
        popped <= 11'd0;
      end else if (unload_start) begin
        stream <= STREAM_UNLOAD;
        stream_total <= loaded_count[12:2];
        issued <= 11'd0;
        popped <= 11'd0;
      end else begin
        issued <= issued + {10'd0, read_issue};
        popped <= popped + {10'd0, pop_stream};
        if (send_status) begin
          stream <= STREAM_NONE;
          send_done <= 1'b1;
        end
        if ((stream == STREAM_UNLOAD) && (popped == stream_total)) begin
          stream <= STREAM_NONE;
          unload_done <= 1'b1;
        end
      end
    end
  end

  // Send empty particle slots as zero words
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      unload_masked[32*i+:32] = (unload_data[32*i+28+:4] == 4'd0) ? 32'd0 : unload_data[32*i+:32];
    end
  end

  assign fifo_input = (stream == STREAM_SEND) ? tb_read_data : unload_masked;

  // Buffer the read data
  for (genvar i = 0; i < STREAM_DEPTH; i++) begin : g_fifo
    ogu_clock_gate u_gate (
      .clk(clk),
      .rst(rst),
      .enable(read_pending && (fifo_write_pointer == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(fifo_clk[i])
    );

    logic [127:0] entry;

    always_ff @(posedge fifo_clk[i]) begin
      entry <= fifo_input;
    end

    assign fifo[i] = entry;
  end

  assign stream_ready = (fifo_count != 2'd0);
  assign pop_stream = consume && !exit_ready && stream_ready;

  always_ff @(posedge clk) begin
    if (rst || send_start || unload_start) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (read_pending) begin
        fifo_write_pointer <= (fifo_write_pointer == 2'(STREAM_DEPTH - 1)) ? 2'd0 : fifo_write_pointer + 2'd1;
      end
      if (pop_stream) begin
        fifo_read_pointer <= (fifo_read_pointer == 2'(STREAM_DEPTH - 1)) ? 2'd0 : fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {1'b0, read_pending} - {1'b0, pop_stream};
    end
  end

  // Send the status beat after the last record
  assign status_ready = (stream == STREAM_SEND) && (popped == stream_total) && !stream_ready;
  assign send_status = consume && !exit_ready && status_ready;

  always_comb begin
    status_word = 128'd0;
    status_word[15:0] = frame_count;
    status_word[31:16] = {3'd0, loaded_count};
    status_word[47:32] = {3'd0, live_count};
    status_word[63:48] = {3'd0, exit_count};
    status_word[68:64] = errors;
  end

  // Load the result in every consumed slot
  ogu_clock_gate u_result_gate (
    .clk(clk),
    .rst(rst),
    .enable(consume),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (consume) begin
      result_valid <= exit_ready || stream_ready || status_ready;
    end
  end

  always_ff @(posedge result_clk) begin
    if (exit_ready) begin
      result_tag <= {inst_id, 1'b1, RESULT_EXIT};
      result_data <= {80'd0, queue[read_pointer]};
    end else if (stream_ready) begin
      result_tag <= {inst_id, 1'b1, (stream == STREAM_SEND) ? RESULT_RECORDS : RESULT_UNLOADED};
      result_data <= fifo[fifo_read_pointer];
    end else begin
      result_tag <= {inst_id, 1'b1, RESULT_STATUS};
      result_data <= status_word;
    end
  end

endmodule
