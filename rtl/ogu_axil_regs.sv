// AXI4-Lite register file

module ogu_axil_regs
  import ogu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [2:0] inst_id,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [15:0] s_axi_wdata,
  input  logic [1:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  output logic apply,
  output params_t apply_params,
  input  logic apply_busy,
  input  logic core_in_reset,
  input  status_t status_snapshot,
  input  logic snapshot_valid
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic address_held;
  logic data_held;
  logic [11:2] write_address;
  logic [15:0] write_data;
  logic [1:0] write_strobe;
  logic address_taken;
  logic data_taken;
  logic write_go;
  logic apply_bit;
  logic clear_bit;
  logic write_error;
  logic apply_write;
  logic read_taken;
  logic [31:0] read_value;
  logic read_error;

  logic [7:0] interval_q;
  logic [7:0] ego_x_q;
  logic [7:0] ego_y_q;
  logic [12:0] particle_limit_q;
  logic [15:0] cycle_limit_q;
  logic [15:0] seed0_q;
  logic [15:0] seed1_q;
  logic [15:0] seed2_q;
  logic [15:0] seed3_q;

  // Drive the ready outputs
  // Gate ready with the synchronised reset instead of registering it, so that a request at the
  // first edge after the reset ends is taken.
  assign s_axi_awready = !rst && !address_held && !s_axi_bvalid;
  assign s_axi_wready = !rst && !data_held && !s_axi_bvalid;
  assign s_axi_arready = !rst && !s_axi_rvalid;

  assign address_taken = s_axi_awvalid && s_axi_awready;
  assign data_taken = s_axi_wvalid && s_axi_wready;
  assign read_taken = s_axi_arvalid && s_axi_arready;

  // Hold address and data until both are in
  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held || address_taken) && !write_go;
      data_held <= (data_held || data_taken) && !write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (address_taken) begin
      write_address <= s_axi_awaddr;
    end
    if (data_taken) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  assign write_go = address_held && data_held;

  // Merge write data by strobe
  function automatic logic [15:0] merge(input logic [15:0] old_value, input logic [15:0] new_value, input logic [1:0] strobe);
    merge[7:0] = strobe[0] ? new_value[7:0] : old_value[7:0];
    merge[15:8] = strobe[1] ? new_value[15:8] : old_value[15:8];
  endfunction

  assign apply_bit = write_data[0] && write_strobe[0];
  assign clear_bit = write_data[1] && write_strobe[0];

  // Decode the write
  always_comb begin
    write_error = 1'b0;
    apply_write = 1'b0;
    case (write_address)
      ADDR_CONTROL[11:2]: begin
        apply_write = apply_bit;
        write_error = apply_bit && (apply_busy || core_in_reset);
      end
      ADDR_INTERVAL[11:2],
      ADDR_EGO_X[11:2],
      ADDR_EGO_Y[11:2],
      ADDR_PARTICLE_LIMIT[11:2],
      ADDR_CYCLE_LIMIT[11:2],
      ADDR_SEED0[11:2],
      ADDR_SEED1[11:2],
      ADDR_SEED2[11:2],
      ADDR_SEED3[11:2]: begin
        write_error = 1'b0;
      end
      default: begin
        write_error = 1'b1;
      end
    endcase
  end

  // Write the parameter registers
  always_ff @(posedge clk) begin
    if (rst) begin
      interval_q <= RESET_INTERVAL;
      ego_x_q <= 8'd0;
      ego_y_q <= 8'd0;
      particle_limit_q <= RESET_PARTICLE_LIMIT;
      cycle_limit_q <= RESET_CYCLE_LIMIT;
      seed0_q <= RESET_SEED0;
      seed1_q <= RESET_SEED1;
      seed2_q <= RESET_SEED2;
      seed3_q <= RESET_SEED3;
    end else if (write_go) begin
      case (write_address)
        ADDR_INTERVAL[11:2]: begin
          interval_q <= write_strobe[0] ? write_data[7:0] : interval_q;
        end
        ADDR_EGO_X[11:2]: begin
          ego_x_q <= write_strobe[0] ? write_data[7:0] : ego_x_q;
        end
        ADDR_EGO_Y[11:2]: begin
          ego_y_q <= write_strobe[0] ? write_data[7:0] : ego_y_q;
        end
        ADDR_PARTICLE_LIMIT[11:2]: begin
          particle_limit_q[7:0] <= write_strobe[0] ? write_data[7:0] : particle_limit_q[7:0];
          particle_limit_q[12:8] <= write_strobe[1] ? write_data[12:8] : particle_limit_q[12:8];
        end
        ADDR_CYCLE_LIMIT[11:2]: begin
          cycle_limit_q <= merge(cycle_limit_q, write_data[15:0], write_strobe[1:0]);
        end
        ADDR_SEED0[11:2]: begin
          seed0_q <= merge(seed0_q, write_data[15:0], write_strobe[1:0]);
        end
        ADDR_SEED1[11:2]: begin
          seed1_q <= merge(seed1_q, write_data[15:0], write_strobe[1:0]);
        end
        ADDR_SEED2[11:2]: begin
          seed2_q <= merge(seed2_q, write_data[15:0], write_strobe[1:0]);
        end
        ADDR_SEED3[11:2]: begin
          seed3_q <= merge(seed3_q, write_data[15:0], write_strobe[1:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // Pass an apply to the crossing
  assign apply = write_go && apply_write && !write_error;

  always_comb begin
    apply_params.clear_errors = clear_bit;
    apply_params.seed3 = seed3_q;
    apply_params.seed2 = seed2_q;
    apply_params.seed1 = seed1_q;
    apply_params.seed0 = seed0_q;
    apply_params.cycle_limit = cycle_limit_q;
    apply_params.particle_limit = particle_limit_q;
    apply_params.ego_y = ego_y_q;
    apply_params.ego_x = ego_x_q;
    apply_params.interval = interval_q;
  end

  // Answer the write
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Decode the read
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (s_axi_araddr)
      ADDR_ID[11:2]: read_value = {ID_MAGIC, 4'd0, 4'(LANES), 5'd0, inst_id};
      ADDR_CONTROL[11:2]: read_value = 32'd0;
      ADDR_STATUS[11:2]: read_value = {29'd0, snapshot_valid, core_in_reset, apply_busy};
      ADDR_INTERVAL[11:2]: read_value = {24'd0, interval_q};
      ADDR_EGO_X[11:2]: read_value = {24'd0, ego_x_q};
      ADDR_EGO_Y[11:2]: read_value = {24'd0, ego_y_q};
      ADDR_PARTICLE_LIMIT[11:2]: read_value = {19'd0, particle_limit_q};
      ADDR_CYCLE_LIMIT[11:2]: read_value = {16'd0, cycle_limit_q};
      ADDR_SEED0[11:2]: read_value = {16'd0, seed0_q};
      ADDR_SEED1[11:2]: read_value = {16'd0, seed1_q};
      ADDR_SEED2[11:2]: read_value = {16'd0, seed2_q};
      ADDR_SEED3[11:2]: read_value = {16'd0, seed3_q};
      ADDR_PHASE[11:2]: read_value = {29'd0, status_snapshot.phase};
      ADDR_FRAME_COUNT[11:2]: read_value = {16'd0, status_snapshot.frame_count};
      ADDR_LOADED_COUNT[11:2]: read_value = {19'd0, status_snapshot.loaded_count};
      ADDR_LIVE_COUNT[11:2]: read_value = {19'd0, status_snapshot.live_count};
      ADDR_EXIT_COUNT[11:2]: read_value = {19'd0, status_snapshot.exit_count};
      ADDR_FRAME_CYCLES[11:2]: read_value = {16'd0, status_snapshot.frame_cycles};
      ADDR_EVIDENCE_COUNT[11:2]: read_value = {24'd0, status_snapshot.evidence_count};
      ADDR_ERRORS[11:2]: read_value = {27'd0, status_snapshot.errors};
      default: read_error = 1'b1;
    endcase
  end

  // Answer the read
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_taken) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
