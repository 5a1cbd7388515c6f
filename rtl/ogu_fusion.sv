// Fusion

module ogu_fusion (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic fuse_start,
  output logic fuse_done,

  // scatter banks
  output logic bank_read,
  output logic [6:0] bank_read_word,
  input  logic [3:0][63:0] bank_read_data,
  output logic bank_clear,
  output logic [6:0] bank_clear_word,

  // tile buffer
  output logic tb_read,
  output logic [8:0] tb_read_word,
  input  logic [127:0] tb_read_data,
  output logic tb_write,
  output logic [8:0] tb_write_word,
  output logic [127:0] tb_write_data
);

  localparam logic signed [16:0] LOG_ODDS_MAX = 17'sd12288;
  localparam logic signed [16:0] LOG_ODDS_MIN = -17'sd12288;

  logic active;
  logic [1:0] tick;
  logic [7:0] read_group;
  logic read_issue;
  logic read_pending;
  logic [6:0] pending_group;

  logic group_valid;
  logic [1:0] field;
  logic [3:0] field_select;
  logic [3:0][3:0] group_saturated;
  logic [6:0] group;
  logic [3:0][63:0] group_mass;
  logic [127:0] group_evidence;
  logic [3:0] mass_clk;
  logic evidence_clk;

  logic [3:0][15:0] mass;
  logic [3:0][7:0] index;
  logic [3:0][15:0] prior;
  logic [3:0][7:0] evidence;

  logic lookup_valid;
  logic [8:0] lookup_word;
  logic [3:0][15:0] lookup_mass;
  logic [3:0][15:0] lookup_prior;
  logic [3:0][7:0] lookup_evidence;
  logic lookup_clk;

  logic [3:0][31:0] record;
  logic record_clk;

  // Read one group every four cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      tick <= 2'd0;
      read_group <= 8'd0;
    end else if (fuse_start) begin
      active <= 1'b1;
      tick <= 2'd0;
      read_group <= 8'd0;
    end else if (active) begin
      tick <= tick + 2'd1;
      if (read_issue)
        read_group <= read_group + 8'd1;
      if (fuse_done)
        active <= 1'b0;
    end
  end

  assign read_issue = active && tick == 2'd0 && !read_group[7];

  assign bank_read = read_issue;
  assign bank_read_word = read_group[6:0];
  assign tb_read = read_issue;
  assign tb_read_word = {read_group[6:0], 2'b00};

  // Clear the group one cycle after its read, so the two never meet
  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (read_issue)
      pending_group <= read_group[6:0];
  end

  assign bank_clear = read_pending;
  assign bank_clear_word = pending_group;

  // Capture the group of 16 cells
  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    ogu_clock_gate u_mass_gate (
      .clk(clk),
      .rst(rst),
      .enable(read_pending),
      .scan_en(scan_en),
      .gated_clk(mass_clk[bank])
    );

    logic [63:0] data;

    logic [3:0] saturated;

    // Flag masses above the table here, to keep the compare out of the lookup stage
    always_ff @(posedge mass_clk[bank]) begin
      data <= bank_read_data[bank];
      for (int slot = 0; slot < 4; slot++) begin
        saturated[slot] <= bank_read_data[bank][16 * slot + 8 +: 8] != 8'd0;
      end
    end

    assign group_mass[bank] = data;
    assign group_saturated[bank] = saturated;
  end

  ogu_clock_gate u_evidence_gate (
    .clk(clk),
    .rst(rst),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(evidence_clk)
  );

  always_ff @(posedge evidence_clk) begin
    group_evidence <= tb_read_data;
    group <= pending_group;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      field <= 2'd0;
      field_select <= 4'b0001;
    end else if (read_pending) begin
      group_valid <= 1'b1;
      field <= 2'd0;
      field_select <= 4'b0001;
    end else if (group_valid) begin
      field <= field + 2'd1;
      field_select <= {field_select[2:0], field_select[3]};
      if (field == 2'd3)
        group_valid <= 1'b0;
    end
  end

  // Look up the prior of four cells, field by field
  for (genvar bank = 0; bank < 4; bank++) begin : g_lookup
    assign mass[bank] = ({16{field_select[0]}} & group_mass[bank][15:0])
                      | ({16{field_select[1]}} & group_mass[bank][31:16])
                      | ({16{field_select[2]}} & group_mass[bank][47:32])
                      | ({16{field_select[3]}} & group_mass[bank][63:48]);
    assign index[bank] = mass[bank][7:0] | {8{|(field_select & group_saturated[bank])}};

    ogu_prior_rom u_prior_rom (
      .index(index[bank]),
      .prior(prior[bank])
    );

    assign evidence[bank] = group_evidence[8 * {field, 2'(bank)} +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= group_valid;
  end

  ogu_clock_gate u_lookup_gate (
    .clk(clk),
    .rst(rst),
    .enable(group_valid),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_word <= {group, field};
    lookup_mass <= mass;
    lookup_prior <= prior;
    lookup_evidence <= evidence;
  end

  // Add the evidence and clamp
  for (genvar bank = 0; bank < 4; bank++) begin : g_clamp
    logic signed [16:0] sum;
    logic [15:0] log_odds;

    assign sum = $signed({lookup_prior[bank][15], lookup_prior[bank]})
               + $signed({{2{lookup_evidence[bank][7]}}, lookup_evidence[bank], 7'd0});

    always_comb begin
      if (sum > LOG_ODDS_MAX)
        log_odds = 16'(LOG_ODDS_MAX);
      else if (sum < LOG_ODDS_MIN)
        log_odds = 16'(LOG_ODDS_MIN);
      else
        log_odds = 16'(sum);
    end

    assign record[bank] = {log_odds, lookup_mass[bank]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      tb_write <= 1'b0;
    else
      tb_write <= lookup_valid;
  end

  ogu_clock_gate u_record_gate (
    .clk(clk),
    .rst(rst),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    tb_write_word <= lookup_word;
    tb_write_data <= record;
  end

  assign fuse_done = tb_write && tb_write_word == 9'd511;

endmodule
