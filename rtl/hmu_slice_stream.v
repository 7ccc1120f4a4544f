// ============================================================================
// hmu_slice_stream.v : host lists and list stream to the top
// ============================================================================

module hmu_slice_stream #(
  parameter LIST_DEPTH = 24
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [15:0] offer_valid,
  input      [39:0] offer_key,
  input      [79:0] offer_tag,
  input      [7:0]  offer_set,
  input             offer_last,
  input      [39:0] epoch_demand,
  input             credit,
  output            stream_end,
  output reg        lst_valid,
  output reg [40:0] lst_data
);

  localparam SLOTS = LIST_DEPTH / 4;

  // a >= b on 10 bits, as a prefix tree
  function at_least;
    input [9:0] a;
    input [9:0] b;
    reg   [9:0] greater;
    reg   [9:0] equal;
    integer     span;
    integer     position;
    begin
      greater = a & ~b;
      equal   = ~(a ^ b);
      for (span = 1; span < 10; span = span * 2) begin
        for (position = 0; position + span < 10; position = position + 2 * span) begin
          greater[position] = greater[position+span] | (equal[position+span] & greater[position]);
          equal[position]   = equal[position+span] & equal[position];
        end
      end
      at_least = greater[0] | equal[0];
    end
  endfunction

  // ==========================================================================
  // Insert register
  // ==========================================================================

  // The sweep's offers wait here one cycle, while they are compared with
  // each other and with the offers of the next set.
  reg [15:0] insert_valid;
  reg [39:0] insert_key;
  reg [79:0] insert_tag;
  reg [7:0]  insert_set;
  reg        insert_last;
  reg [15:0] insert_ahead;
  reg [79:0] payload_tag;
  reg [7:0]  payload_set;

  // offer order, bit 4j+k: offer k ranks ahead of offer j
  wire [15:0] offer_ahead;
  // this cycle's offers against the next ones, bit 4m+j: offer m ranks ahead of coming offer j
  wire [15:0] insert_before;

  genvar j;
  genvar k;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_ahead
      assign offer_ahead[5*j] = 1'b0;
      for (k = j + 1; k < 4; k = k + 1) begin : g_later
        wire lower_first = at_least(offer_key[10*j +: 10], offer_key[10*k +: 10]);
        assign offer_ahead[4*k+j] = lower_first;
        assign offer_ahead[4*j+k] = ~lower_first;
      end
      for (k = 0; k < 4; k = k + 1) begin : g_before
        assign insert_before[4*j+k] = at_least(insert_key[10*j +: 10], offer_key[10*k +: 10]);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 16'd0;
      insert_last  <= 1'b0;
    end else begin
      insert_valid <= offer_valid;
      insert_last  <= offer_last;
    end
  end

  always @(posedge clk) begin
    insert_key   <= offer_key;
    insert_tag   <= offer_tag;
    insert_set   <= offer_set;
    insert_ahead <= offer_ahead;
    payload_tag  <= insert_tag;
    payload_set  <= insert_set;
  end

  // ==========================================================================
  // Host lists
  // ==========================================================================

  wire [39:0] head_key;
  wire [79:0] head_tag;
  wire [31:0] head_set;
  wire [3:0]  pop;

  genvar h;
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_list
      hmu_slice_list #(.SLOTS(SLOTS)) u_list (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .insert_valid  (insert_valid[4*h +: 4]),
        .insert_key    (insert_key),
        .insert_ahead  (insert_ahead),
        .payload_tag   (payload_tag),
        .payload_set   (payload_set),
        .coming_valid  (offer_valid[4*h +: 4]),
        .coming_key    (offer_key),
        .insert_before (insert_before),
        .pop           (pop[h]),
        .head_key      (head_key[10*h +: 10]),
        .head_tag      (head_tag[20*h +: 20]),
        .head_set      (head_set[8*h +: 8])
      );
    end
  endgenerate

  // ==========================================================================
  // Stream
  // ==========================================================================

  // highest head, lower host on a tie
  wire [5:0] head_order;
  wire [3:0] win;

  assign head_order[0] = at_least(head_key[9:0],   head_key[19:10]);
  assign head_order[1] = at_least(head_key[9:0],   head_key[29:20]);
  assign head_order[2] = at_least(head_key[9:0],   head_key[39:30]);
  assign head_order[3] = at_least(head_key[19:10], head_key[29:20]);
  assign head_order[4] = at_least(head_key[19:10], head_key[39:30]);
  assign head_order[5] = at_least(head_key[29:20], head_key[39:30]);

  assign win[0] = head_order[0] & head_order[1] & head_order[2];
  assign win[1] = ~head_order[0] & head_order[3] & head_order[4];
  assign win[2] = ~head_order[1] & ~head_order[3] & head_order[5];
  assign win[3] = ~head_order[2] & ~head_order[4] & ~head_order[5];

  // A word takes two cycles: the heads are ranked into the choice
  // register, then the word is sent and its list popped. This keeps the
  // head compare out of the pop loop, and the head's tag and set, which
  // trail its key by one cycle, have settled when the word is sent.
  reg  [5:0] credits;
  reg        streaming;
  reg        chosen;
  reg  [3:0] choice;
  reg        entries;
  wire       send = streaming & chosen & (credits != 6'd0);

  assign pop        = {4{send}} & choice;
  assign stream_end = send & ~entries;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits   <= 6'd0;
      streaming <= 1'b0;
      chosen    <= 1'b0;
      choice    <= 4'd0;
      entries   <= 1'b0;
    end else begin
      credits <= credits + {5'd0, credit} - {5'd0, send};
      if (insert_last) begin
        streaming <= 1'b1;
      end else if (stream_end) begin
        streaming <= 1'b0;
      end
      if (streaming & ~chosen) begin
        chosen  <= 1'b1;
        choice  <= win & {4{|head_key}};
        entries <= |head_key;
      end else if (send) begin
        chosen <= 1'b0;
      end
    end
  end

  // output register
  reg  [37:0] word;
  wire [1:0]  choice_host = {choice[3] | choice[2], choice[3] | choice[1]};
  integer     c;

  always @(*) begin
    word = 38'd0;
    for (c = 0; c < 4; c = c + 1) begin
      word = word | ({38{choice[c]}} & {head_tag[20*c +: 20], head_set[8*c +: 8], head_key[10*c +: 10]});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lst_valid <= 1'b0;
    end else begin
      lst_valid <= send;
    end
  end

  wire data_clk;

  hmu_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    lst_data <= entries ? {1'b0, choice_host, word} : {1'b1, epoch_demand};
  end

endmodule
