// Control and core clock crossings

module ogu_cdc
  import ogu_pkg::*;
(
  input  logic ctrl_clk,
  input  logic ctrl_rst,
  input  logic core_clk,
  input  logic core_rst,

  // control side
  input  logic apply,
  input  params_t apply_params,
  output logic apply_busy,
  output logic core_in_reset,
  output status_t status_snapshot,
  output logic snapshot_valid,

  // core side
  output logic params_take,
  output params_t params_snapshot,
  input  status_t core_status
);

  logic ctrl_in_reset;
  logic apply_start;
  logic params_request;
  logic params_request_core;
  logic params_acknowledge;
  logic params_acknowledge_ctrl;
  logic status_start;
  logic status_request;
  logic status_request_ctrl;
  logic status_acknowledge;
  logic status_acknowledge_core;
  status_t status_held;

  // Track the reset of the other domain
  // These two synchronisers have no reset of their own, so a domain that leaves reset knows in its
  // first cycle whether the other one is still in reset, and never takes an apply that would be lost.
  ogu_sync u_core_reset_sync (
    .clk(ctrl_clk),
    .rst(1'b0),
    .d(core_rst),
    .q(core_in_reset)
  );

  ogu_sync u_ctrl_reset_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(ctrl_rst),
    .q(ctrl_in_reset)
  );

  // Start a parameter transfer
  // The held snapshot has no reset and loads only when a transfer starts, so a reset on either side
  // never changes a snapshot that the core may still be capturing.
  assign apply_start = apply && !apply_busy && !core_in_reset && !ctrl_rst;

  always_ff @(posedge ctrl_clk) begin
    if (apply_start) begin
      params_snapshot <= apply_params;
    end
  end

  // Drop the request when the core enters reset
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      params_request <= 1'b0;
    end else if (params_request) begin
      params_request <= !params_acknowledge_ctrl && !core_in_reset;
    end else begin
      params_request <= apply_start;
    end
  end

  assign apply_busy = params_request || params_acknowledge_ctrl;

  ogu_sync u_params_acknowledge_sync (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .d(params_acknowledge),
    .q(params_acknowledge_ctrl)
  );

  // Capture the parameters in the core
  ogu_sync u_params_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(params_request),
    .q(params_request_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      params_acknowledge <= 1'b0;
    end else begin
      params_acknowledge <= params_request_core;
    end
  end

  assign params_take = params_request_core && !params_acknowledge;

  // Start a status transfer
  assign status_start = !status_request && !status_acknowledge_core && !ctrl_in_reset && !core_rst;

  always_ff @(posedge core_clk) begin
    if (status_start) begin
      status_held <= core_status;
    end
  end

  // Drop the request when the control side enters reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_request <= 1'b0;
    end else if (status_request) begin
      status_request <= !status_acknowledge_core && !ctrl_in_reset;
    end else begin
      status_request <= status_start;
    end
  end

  ogu_sync u_status_acknowledge_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(status_acknowledge),
    .q(status_acknowledge_core)
  );

  // Capture the status on the control side
  ogu_sync u_status_request_sync (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .d(status_request),
    .q(status_request_ctrl)
  );

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      status_acknowledge <= 1'b0;
      snapshot_valid <= 1'b0;
      status_snapshot <= '0;
    end else begin
      status_acknowledge <= status_request_ctrl;
      if (status_request_ctrl && !status_acknowledge) begin
        snapshot_valid <= 1'b1;
        status_snapshot <= status_held;
      end
    end
  end

endmodule
