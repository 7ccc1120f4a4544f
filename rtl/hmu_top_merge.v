// ============================================================================
// hmu_top_merge.v : four-way merge of the slice list streams
// ============================================================================

module hmu_top_merge (
  input             clk,
  input             rst_n,
  input             enable,
  input             scan_en,
  input      [3:0]  head_valid,
  input      [40:0] head0_data,
  input      [40:0] head1_data,
  input      [40:0] head2_data,
  input      [40:0] head3_data,
  output     [3:0]  pop,
  output            any_head,
  output            end_now,
  output reg        entry_valid,
  output reg [1:0]  entry_slice,
  output reg [39:0] entry_word,
  output reg        end_valid
);

  // Head classification and keys
  wire [3:0] is_entry = {~head3_data[40],
                         ~head2_data[40],
                         ~head1_data[40],
                         ~head0_data[40]};

  wire [9:0] key0 = head0_data[9:0];
  wire [9:0] key1 = head1_data[9:0];
  wire [9:0] key2 = head2_data[9:0];
  wire [9:0] key3 = head3_data[9:0];

  assign any_head = |head_valid;

  // Snapshot of the heads: pairwise compares are registered, so a decision
  // is taken every second cycle, after the heads have settled from a pop.
  reg       ready_q;
  reg       popped_q;
  reg [3:0] candidate_q;
  reg       ge01_q;
  reg       ge02_q;
  reg       ge03_q;
  reg       ge12_q;
  reg       ge13_q;
  reg       ge23_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      popped_q    <= 1'b0;
      candidate_q <= 4'b0000;
    end else begin
      ready_q     <= &head_valid;
      popped_q    <= |pop;
      candidate_q <= head_valid & is_entry;
    end
  end

  always @(posedge clk) begin
    ge01_q <= (key0 >= key1);
    ge02_q <= (key0 >= key2);
    ge03_q <= (key0 >= key3);
    ge12_q <= (key1 >= key2);
    ge13_q <= (key1 >= key3);
    ge23_q <= (key2 >= key3);
  end

  // Winner: highest key, ties to the lower slice
  wire [3:0] candidate = candidate_q;

  wire win0 = candidate[0] & (~candidate[1] | ge01_q) & (~candidate[2] | ge02_q) & (~candidate[3] | ge03_q);
  wire win1 = candidate[1] & (~candidate[0] | ~ge01_q) & (~candidate[2] | ge12_q) & (~candidate[3] | ge13_q);
  wire win2 = candidate[2] & (~candidate[0] | ~ge02_q) & (~candidate[1] | ~ge12_q) & (~candidate[3] | ge23_q);
  wire win3 = candidate[3] & (~candidate[0] | ~ge03_q) & (~candidate[1] | ~ge13_q) & (~candidate[2] | ~ge23_q);

  wire [3:0] win = {win3, win2, win1, win0};

  wire decide       = enable & ready_q & ~popped_q;
  wire any_entry    = |candidate;
  wire take_entry   = decide & any_entry;

  // Every slice has ended its stream: take all four end words together
  assign end_now = decide & ~any_entry;

  assign pop = ({4{take_entry}} & win) | {4{end_now}};

  // Merged entry
  wire [39:0] winner_word = ({40{win0}} & head0_data[39:0])
                          | ({40{win1}} & head1_data[39:0])
                          | ({40{win2}} & head2_data[39:0])
                          | ({40{win3}} & head3_data[39:0]);

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      end_valid   <= 1'b0;
    end else begin
      entry_valid <= take_entry;
      end_valid   <= end_now;
    end
  end

  wire entry_clk;

  hmu_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (take_entry),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_slice <= {win3 | win2, win3 | win1};
    entry_word  <= winner_word;
  end

endmodule
