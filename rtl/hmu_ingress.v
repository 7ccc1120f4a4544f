// ============================================================================
// hmu_ingress.v : ingress partition with filters, queues and arbiters
// ============================================================================

module hmu_ingress (
  input         clk,
  input         rst_n,
  input         ring_clk,
  input         ring_rst_n,

  input         head0_valid,
  input  [47:0] head0_rec,
  output        head0_credit,
  output        head0_active,
  input         head1_valid,
  input  [47:0] head1_rec,
  output        head1_credit,
  output        head1_active,
  input         head2_valid,
  input  [47:0] head2_rec,
  output        head2_credit,
  output        head2_active,
  input         head3_valid,
  input  [47:0] head3_rec,
  output        head3_credit,
  output        head3_active,

  input         epoch_end,

  output        upd0_valid,
  output [38:0] upd0_data,
  input         upd0_credit,
  output        upd1_valid,
  output [38:0] upd1_data,
  input         upd1_credit,
  output        upd2_valid,
  output [38:0] upd2_data,
  input         upd2_credit,
  output        upd3_valid,
  output [38:0] upd3_data,
  input         upd3_credit,

  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,

  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  localparam QUEUE_DEPTH = 2;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  // The reset registers are the partition's internal resets. Head active
  // follows the internal reset one cycle later, so it falls with the last
  // credit pulse and rises with the first one.
  reg        reset_n;
  reg        ring_reset_n;
  reg [3:0]  active;
  reg        accept_enable;
  reg [3:0]  head_valid;
  reg [31:0] head_record [0:3];
  reg        epoch_end_q;
  reg [3:0]  upd_credit;

  always @(posedge clk) begin
    reset_n       <= rst_n;
    active        <= {4{reset_n}};
    accept_enable <= active[0];
    head_valid    <= {head3_valid, head2_valid, head1_valid, head0_valid};
    head_record[0] <= {head0_rec[47:46], head0_rec[41:12]};
    head_record[1] <= {head1_rec[47:46], head1_rec[41:12]};
    head_record[2] <= {head2_rec[47:46], head2_rec[41:12]};
    head_record[3] <= {head3_rec[47:46], head3_rec[41:12]};
    epoch_end_q   <= epoch_end;
    upd_credit    <= {upd3_credit, upd2_credit, upd1_credit, upd0_credit};
  end

  always @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  assign head0_active = active[0];
  assign head1_active = active[1];
  assign head2_active = active[2];
  assign head3_active = active[3];

  // A record counts only if head active was 1 while it was on the pin.
  wire [3:0] record_valid = head_valid & {4{accept_enable}};

  // ==========================================================================
  // Heads
  // ==========================================================================

  wire [3:0]   credit;
  wire [15:0]  queue_full;
  wire [15:0]  queue_empty;
  wire [15:0]  queue_may_push;
  wire [15:0]  queue_push;
  wire [155:0] queue_word;
  wire [623:0] head_word;
  wire [15:0]  queue_pop;
  wire [3:0]   update_sent;

  genvar h;
  genvar s;

  generate
    for (h = 0; h < 4; h = h + 1) begin : g_head
      hmu_ingress_head u_head (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .epoch_end      (epoch_end_q),
        .record_valid   (record_valid[h]),
        .record_host    (head_record[h][31:30]),
        .record_page    (head_record[h][29:0]),
        .credit         (credit[h]),
        .queue_full     (queue_full[4*h +: 4]),
        .queue_may_push (queue_may_push[4*h +: 4]),
        .queue_push     (queue_push[4*h +: 4]),
        .queue_word     (queue_word[39*h +: 39]),
        .update_sent    (update_sent[h])
      );
    end
  endgenerate

  assign head0_credit = credit[0];
  assign head1_credit = credit[1];
  assign head2_credit = credit[2];
  assign head3_credit = credit[3];

  // ==========================================================================
  // Queues, one per head and slice
  // ==========================================================================

  // Queue 4h+s carries head h to slice s.
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_queue_head
      for (s = 0; s < 4; s = s + 1) begin : g_queue_slice
        hmu_ingress_queue #(.DEPTH(QUEUE_DEPTH)) u_queue (
          .clk       (clk),
          .rst_n     (reset_n),
          .scan_en   (scan_en),
          .may_push  (queue_may_push[4*h+s]),
          .push      (queue_push[4*h+s]),
          .push_word (queue_word[39*h +: 39]),
          .pop       (queue_pop[4*h+s]),
          .full      (queue_full[4*h+s]),
          .empty     (queue_empty[4*h+s]),
          .head_word (head_word[39*(4*h+s) +: 39])
        );
      end
    end
  endgenerate

  // ==========================================================================
  // Slice arbiters
  // ==========================================================================

  wire [3:0]   upd_valid;
  wire [155:0] upd_data;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire [3:0] pop;

      hmu_ingress_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (reset_n),
        .credit      (upd_credit[s]),
        .queue_empty ({queue_empty[12+s], queue_empty[8+s], queue_empty[4+s], queue_empty[s]}),
        .queue_words ({head_word[39*(12+s) +: 39], head_word[39*(8+s) +: 39], head_word[39*(4+s) +: 39], head_word[39*s +: 39]}),
        .queue_pop   (pop),
        .upd_valid   (upd_valid[s]),
        .upd_data    (upd_data[39*s +: 39])
      );

      assign queue_pop[s]    = pop[0];
      assign queue_pop[4+s]  = pop[1];
      assign queue_pop[8+s]  = pop[2];
      assign queue_pop[12+s] = pop[3];
    end
  endgenerate

  assign upd0_valid = upd_valid[0];
  assign upd1_valid = upd_valid[1];
  assign upd2_valid = upd_valid[2];
  assign upd3_valid = upd_valid[3];
  assign upd0_data  = upd_data[38:0];
  assign upd1_data  = upd_data[77:39];
  assign upd2_data  = upd_data[116:78];
  assign upd3_data  = upd_data[155:117];

  // ==========================================================================
  // Register ring
  // ==========================================================================

  wire        reg_valid;
  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_error;

  // The node's output register is the ring's one stage in this partition,
  // so the ring input enters it without a register of its own.
  hmu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .node_id        (3'd1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (reset_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  hmu_ingress_regs u_regs (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .record_accepted (record_valid),
    .update_sent     (update_sent),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout flow.
  assign scan_out = 8'h00;

endmodule
