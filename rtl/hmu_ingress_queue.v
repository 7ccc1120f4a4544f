// ============================================================================
// hmu_ingress_queue.v : update queue of one head and slice
// ============================================================================

module hmu_ingress_queue #(
  parameter DEPTH = 4
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         may_push,
  input         push,
  input  [38:0] push_word,
  input         pop,
  output        full,
  output        empty,
  output [38:0] head_word
);

  reg [DEPTH-1:0] write_slot;
  reg [DEPTH-1:0] read_slot;
  reg [DEPTH-1:0] occupied;
  reg             full_flag;
  reg             empty_flag;

  wire [39*DEPTH-1:0] slot_words;

  integer i;

  // storage, one clock gate per slot
  // The free slot under the write pointer takes the word in every cycle
  // that the filter's registers allow a push, so the gate enable comes from
  // registers only and push just moves the pointer.
  genvar s;

  generate
    for (s = 0; s < DEPTH; s = s + 1) begin : g_slot
      wire       slot_load = write_slot[s] & ~full_flag & may_push;
      wire       slot_clk;
      reg [38:0] slot_word;

      hmu_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_word <= push_word;
      end

      assign slot_words[39*s +: 39] = slot_word;
    end
  endgenerate

  // pointers and flags
  wire [DEPTH-1:0] occupied_next = (occupied | ({DEPTH{push}} & write_slot)) & ~({DEPTH{pop}} & read_slot);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_slot  <= {{(DEPTH-1){1'b0}}, 1'b1};
      occupied   <= {DEPTH{1'b0}};
      full_flag  <= 1'b0;
      empty_flag <= 1'b1;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      occupied   <= occupied_next;
      full_flag  <= &occupied_next;
      empty_flag <= ~|occupied_next;
    end
  end

  // head of queue
  reg [38:0] head;

  always @(*) begin
    head = 39'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      head = head | ({39{read_slot[i]}} & slot_words[39*i +: 39]);
    end
  end

  assign full      = full_flag;
  assign empty     = empty_flag;
  assign head_word = head;

endmodule
