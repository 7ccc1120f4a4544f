// ============================================================================
// hmu_ingress_filter.v : recent-page filter of one head
// ============================================================================

module hmu_ingress_filter (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         epoch_end,
  input         source_valid,
  input  [31:0] source_key,
  input  [3:0]  source_count,
  output        take,
  input  [3:0]  queue_full,
  output [3:0]  queue_may_push,
  output [3:0]  queue_push,
  output [38:0] queue_word,
  output        update_sent
);

  localparam ENTRIES = 12;
  localparam GROUP   = 4;
  localparam GROUPS  = ENTRIES / GROUP;

  localparam [1:0] FLUSH_IDLE  = 2'd0;
  localparam [1:0] FLUSH_DRAIN = 2'd1;
  localparam [1:0] FLUSH_MOVE  = 2'd2;
  localparam [1:0] FLUSH_MARK  = 2'd3;

  localparam [38:0] END_MARKER = {1'b1, 38'd0};

  // Keys are {host, tag, set, slice}. The hash is invertible, so equal keys
  // mean equal host and page.

  reg                   compare_valid;
  reg  [31:0]           compare_key;
  reg                   update_valid;
  reg  [31:0]           update_key;
  reg                   update_hit;
  reg  [ENTRIES-1:0]    update_slot;

  wire [32*ENTRIES-1:0] slot_keys;
  wire [8*ENTRIES-1:0]  slot_counts;
  reg  [ENTRIES-1:0]    entry_valid;
  wire [ENTRIES-1:0]    entry_nonzero;
  wire [ENTRIES-1:0]    entry_near;
  reg  [ENTRIES-1:0]    oldest;

  reg                   victim_valid;
  reg  [31:0]           victim_key;
  reg  [7:0]            victim_count;

  reg  [1:0]            flush_state;
  reg  [3:0]            old_left;
  reg  [3:0]            marker_done;

  integer i;

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  // The record in the update stage takes effect at the end of this cycle,
  // so its allocation is compared too, and a match on the slot that it
  // replaces does not count.
  wire update_allocates = update_valid & ~update_hit;
  wire update_same      = update_allocates & (update_key == compare_key);

  reg [ENTRIES-1:0] key_match;

  always @(*) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
      key_match[i] = (slot_keys[32*i +: 32] == compare_key);
    end
  end

  wire [ENTRIES-1:0] slot_match   = key_match & entry_valid & ~({ENTRIES{update_allocates}} & oldest);
  wire [ENTRIES-1:0] compare_slot = slot_match | ({ENTRIES{update_same}} & oldest);
  wire               compare_hit  = (|slot_match) | update_same;

  // ==========================================================================
  // Update stage
  // ==========================================================================

  wire [1:0] update_slice = update_key[1:0];
  wire [1:0] victim_slice = victim_key[1:0];

  wire saturate      = |(update_slot & entry_near);
  wire victim_folded = |(oldest & entry_valid & entry_nonzero);

  // stall conditions
  // Blocking on a full queue does not wait for the hit or miss decision.
  // It may stall a record that would send nothing, but keeps the stall
  // path short.
  wire conflict = victim_valid & update_allocates;
  wire blocked  = (update_valid & queue_full[update_slice]) | (victim_valid & queue_full[victim_slice]);
  wire retire   = update_valid & ~blocked & ~conflict;
  wire advance  = compare_valid & (~update_valid | retire);

  wire gate_open = (flush_state == FLUSH_IDLE) | (old_left != 4'd0);

  assign take = source_valid & gate_open & (~compare_valid | advance);

  // updates sent
  wire primary     = retire & (~update_hit | saturate);
  wire victim_send = victim_valid & ~blocked & ~(update_valid & update_hit & saturate);

  // flush selection, lowest slot first
  wire [ENTRIES-1:0] flush_candidates = entry_valid & entry_nonzero;

  reg [ENTRIES-1:0] flush_slot;
  reg               lower_found;

  always @(*) begin
    lower_found = 1'b0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      flush_slot[i] = flush_candidates[i] & ~lower_found;
      lower_found   = lower_found | flush_candidates[i];
    end
  end

  wire moving      = (flush_state == FLUSH_MOVE);
  wire flush_any   = |flush_candidates;
  wire victim_free = ~victim_valid | victim_send;
  wire flush_move  = moving & victim_free & flush_any;
  wire flush_empty = moving & ~flush_any & ~victim_valid;

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (take) begin
      compare_valid <= 1'b1;
    end else if (advance) begin
      compare_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      compare_key <= source_key;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (advance) begin
      update_valid <= 1'b1;
    end else if (retire) begin
      update_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      update_key  <= compare_key;
      update_hit  <= compare_hit;
      update_slot <= compare_slot;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire allocate = retire & ~update_hit;

  // fold count of the hit slot, one adder for all slots
  reg [7:0] hit_count;

  always @(*) begin
    hit_count = 8'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      hit_count = hit_count | ({8{update_slot[i]}} & slot_counts[8*i +: 8]);
    end
  end

  wire [7:0] hit_count_next = saturate ? 8'd0 : hit_count + 8'd1;
  wire       hit_near_next  = ~saturate & (hit_count == 8'd253);

  // count clock gates, one per group of slots
  // Coarse gates, enables kept: the exact loads follow the stall and flush logic.
  wire [ENTRIES-1:0] count_target = update_slot | ({ENTRIES{~update_hit}} & oldest);
  wire [GROUPS-1:0]  count_clk;

  genvar g;
  genvar s;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_count_group
      wire count_load = ~rst_n | moving | (update_valid & (|count_target[GROUP*g +: GROUP]));

      hmu_clock_gate u_gate_count (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (scan_en),
        .gated_clk   (count_clk[g])
      );
    end
  endgenerate

  // slots
  // A fold count of 254 is flagged ahead, so the update stage knows a
  // saturating hit without decoding the count.
  generate
    for (s = 0; s < ENTRIES; s = s + 1) begin : g_slot
      wire       key_load   = allocate & oldest[s];
      wire       count_zero = key_load | (flush_move & flush_slot[s]);
      wire       count_fold = retire & update_slot[s];
      wire       key_clk;
      reg [31:0] slot_key;
      reg [7:0]  slot_count;
      reg        slot_nonzero;
      reg        slot_near;

      hmu_clock_gate u_gate_key (
        .clk         (clk),
        .enable      (key_load),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
      );

      always @(posedge key_clk) begin
        slot_key <= update_key;
      end

      always @(posedge count_clk[s / GROUP]) begin
        if (count_zero) begin
          slot_count <= 8'd0;
        end else if (count_fold) begin
          slot_count <= hit_count_next;
        end
      end

      always @(posedge count_clk[s / GROUP]) begin
        if (!rst_n) begin
          slot_nonzero <= 1'b0;
          slot_near    <= 1'b0;
        end else if (count_zero) begin
          slot_nonzero <= 1'b0;
          slot_near    <= 1'b0;
        end else if (count_fold) begin
          slot_nonzero <= ~saturate;
          slot_near    <= hit_near_next;
        end
      end

      assign slot_keys[32*s +: 32]  = slot_key;
      assign slot_counts[8*s +: 8]  = slot_count;
      assign entry_nonzero[s]       = slot_nonzero;
      assign entry_near[s]          = slot_near;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= {ENTRIES{1'b0}};
    end else begin
      for (i = 0; i < ENTRIES; i = i + 1) begin
        if (flush_empty) begin
          entry_valid[i] <= 1'b0;
        end else if (allocate && oldest[i]) begin
          entry_valid[i] <= 1'b1;
        end
      end
    end
  end

  // replacement order
  // Slots fill from 0 after every flush and are replaced in turn, so a
  // rotating pointer gives the oldest slot with empty slots first.
  always @(posedge clk) begin
    if (!rst_n) begin
      oldest <= {{(ENTRIES-1){1'b0}}, 1'b1};
    end else if (flush_empty) begin
      oldest <= {{(ENTRIES-1){1'b0}}, 1'b1};
    end else if (allocate) begin
      oldest <= {oldest[ENTRIES-2:0], oldest[ENTRIES-1]};
    end
  end

  // ==========================================================================
  // Victim register
  // ==========================================================================

  wire               victim_load   = (allocate & victim_folded) | flush_move;
  wire [ENTRIES-1:0] victim_select = moving ? flush_slot : oldest;

  reg [31:0] selected_key;
  reg [7:0]  selected_count;

  always @(*) begin
    selected_key   = 32'h0000_0000;
    selected_count = 8'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      selected_key   = selected_key | ({32{victim_select[i]}} & slot_keys[32*i +: 32]);
      selected_count = selected_count | ({8{victim_select[i]}} & slot_counts[8*i +: 8]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
    end else if (victim_load) begin
      victim_valid <= 1'b1;
    end else if (victim_send) begin
      victim_valid <= 1'b0;
    end
  end

  // Coarse gate, enable kept: the exact load follows the stall and flush logic.
  wire victim_may_load = moving | (update_valid & ~update_hit & victim_folded);
  wire victim_clk;

  hmu_clock_gate u_gate_victim (
    .clk         (clk),
    .enable      (victim_may_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always @(posedge victim_clk) begin
    if (victim_load) begin
      victim_key   <= selected_key;
      victim_count <= selected_count;
    end
  end

  // ==========================================================================
  // Epoch flush
  // ==========================================================================

  // Records in the input register and buffer at the epoch end still belong
  // to the ending epoch and pass the gate first. An epoch end that arrives
  // during a flush is ignored, because the shortest epoch (1,024 cycles)
  // is far longer than a flush.

  wire       marking     = (flush_state == FLUSH_MARK);
  wire [3:0] marker_push = {4{marking}} & ~marker_done & ~queue_full;

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      old_left    <= 4'd0;
      marker_done <= 4'b0000;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (epoch_end) begin
            flush_state <= FLUSH_DRAIN;
            old_left    <= source_count - {3'b000, take};
          end
        end
        FLUSH_DRAIN: begin
          old_left <= old_left - {3'b000, take};
          if ((old_left == 4'd0) && !compare_valid && !update_valid) begin
            flush_state <= FLUSH_MOVE;
          end
        end
        FLUSH_MOVE: begin
          if (flush_empty) begin
            flush_state <= FLUSH_MARK;
          end
        end
        default: begin
          if ((marker_done | marker_push) == 4'b1111) begin
            flush_state <= FLUSH_IDLE;
            marker_done <= 4'b0000;
          end else begin
            marker_done <= marker_done | marker_push;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Queue write
  // ==========================================================================

  wire [3:0] update_target = {update_slice == 2'd3, update_slice == 2'd2, update_slice == 2'd1, update_slice == 2'd0};
  wire [3:0] victim_target = {victim_slice == 2'd3, victim_slice == 2'd2, victim_slice == 2'd1, victim_slice == 2'd0};

  wire [7:0] primary_count = update_hit ? 8'd255 : 8'd1;

  // registered superset of queue_push
  // The queues gate their free slots on it, because queue_push itself
  // follows the stall logic.
  assign queue_may_push = ({4{update_valid}} & update_target) | ({4{victim_valid}} & victim_target) | ({4{marking}} & ~marker_done);

  assign queue_push = ({4{primary}} & update_target) | ({4{victim_send}} & victim_target) | marker_push;

  assign queue_word = marking ? END_MARKER :
                      primary ? {1'b0, update_key[31:2], primary_count} :
                                {1'b0, victim_key[31:2], victim_count};

  assign update_sent = primary | victim_send;

endmodule
