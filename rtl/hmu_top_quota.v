// ============================================================================
// hmu_top_quota.v : per-host quotas from epoch demand
// ============================================================================

module hmu_top_quota (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             epoch_end,
  input             fixed_mode,
  input      [43:0] fixed_quota,
  input             demand_valid,
  input      [39:0] demand0,
  input      [39:0] demand1,
  input      [39:0] demand2,
  input      [39:0] demand3,
  output reg        quota_valid,
  output reg [43:0] quota_data
);

  // Settings taken at the epoch end
  reg        fixed_mode_taken;
  reg [43:0] fixed_quota_taken;

  wire taken_clk;

  hmu_clock_gate u_gate_taken (
    .clk         (clk),
    .enable      (~rst_n | epoch_end),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always @(posedge taken_clk) begin
    if (!rst_n) begin
      fixed_mode_taken  <= 1'b0;
      fixed_quota_taken <= {4{11'd256}};
    end else begin
      fixed_mode_taken  <= fixed_mode;
      fixed_quota_taken <= fixed_quota;
    end
  end

  // Demand sums over the slices, two stages
  reg        sum_valid;
  reg        total_valid;
  reg        rank_valid;
  reg [43:0] pair01;
  reg [43:0] pair23;
  reg [47:0] total;

  wire pair_clk;
  wire total_clk;

  hmu_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (demand_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  hmu_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  genvar h;
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_host
      always @(posedge pair_clk) begin
        pair01[11*h+10:11*h] <= demand0[10*h+9:10*h] + demand1[10*h+9:10*h];
        pair23[11*h+10:11*h] <= demand2[10*h+9:10*h] + demand3[10*h+9:10*h];
      end

      always @(posedge total_clk) begin
        total[12*h+11:12*h] <= pair01[11*h+10:11*h] + pair23[11*h+10:11*h];
      end
    end
  endgenerate

  wire [11:0] total0 = total[11:0];
  wire [11:0] total1 = total[23:12];
  wire [11:0] total2 = total[35:24];
  wire [11:0] total3 = total[47:36];

  // Pairwise order, ties to the lower host
  reg ge01;
  reg ge02;
  reg ge03;
  reg ge12;
  reg ge13;
  reg ge23;

  always @(posedge clk) begin
    if (total_valid) begin
      ge01 <= (total0 >= total1);
      ge02 <= (total0 >= total2);
      ge03 <= (total0 >= total3);
      ge12 <= (total1 >= total2);
      ge13 <= (total1 >= total3);
      ge23 <= (total2 >= total3);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      total_valid <= 1'b0;
      rank_valid  <= 1'b0;
    end else begin
      sum_valid   <= demand_valid;
      total_valid <= sum_valid;
      rank_valid  <= total_valid;
    end
  end

  // Rank is the number of hosts ranked above
  wire [1:0] rank0 = {1'b0, ~ge01} + {1'b0, ~ge02} + {1'b0, ~ge03};
  wire [1:0] rank1 = {1'b0, ge01} + {1'b0, ~ge12} + {1'b0, ~ge13};
  wire [1:0] rank2 = {1'b0, ge02} + {1'b0, ge12} + {1'b0, ~ge23};
  wire [1:0] rank3 = {1'b0, ge03} + {1'b0, ge13} + {1'b0, ge23};

  wire [10:0] ranked0 = (rank0 == 2'd0) ? 11'd448 : (rank0 == 2'd1) ? 11'd256 : (rank0 == 2'd2) ? 11'd192 : 11'd128;
  wire [10:0] ranked1 = (rank1 == 2'd0) ? 11'd448 : (rank1 == 2'd1) ? 11'd256 : (rank1 == 2'd2) ? 11'd192 : 11'd128;
  wire [10:0] ranked2 = (rank2 == 2'd0) ? 11'd448 : (rank2 == 2'd1) ? 11'd256 : (rank2 == 2'd2) ? 11'd192 : 11'd128;
  wire [10:0] ranked3 = (rank3 == 2'd0) ? 11'd448 : (rank3 == 2'd1) ? 11'd256 : (rank3 == 2'd2) ? 11'd192 : 11'd128;

  // Quotas in force, sent to every slice
  always @(posedge clk) begin
    if (!rst_n) begin
      quota_valid <= 1'b0;
    end else begin
      quota_valid <= rank_valid;
    end
  end

  wire quota_clk;

  hmu_clock_gate u_gate_quota (
    .clk         (clk),
    .enable      (~rst_n | rank_valid),
    .test_enable (scan_en),
    .gated_clk   (quota_clk)
  );

  always @(posedge quota_clk) begin
    if (!rst_n) begin
      quota_data <= {4{11'd256}};
    end else if (fixed_mode_taken) begin
      quota_data <= fixed_quota_taken;
    end else begin
      quota_data <= {ranked3, ranked2, ranked1, ranked0};
    end
  end

endmodule
