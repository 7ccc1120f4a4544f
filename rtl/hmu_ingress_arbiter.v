// ============================================================================
// hmu_ingress_arbiter.v : slice arbiter with end barrier and credits
// ============================================================================

module hmu_ingress_arbiter (
  input          clk,
  input          rst_n,
  input          credit,
  input  [3:0]   queue_empty,
  input  [155:0] queue_words,
  output [3:0]   queue_pop,
  output         upd_valid,
  output [38:0]  upd_data
);

  localparam [38:0] END_MARKER = {1'b1, 38'd0};

  reg  [3:0]  credits;
  reg  [3:1]  after_last;
  reg         out_valid;
  reg  [38:0] out_data;

  integer h;

  // end barrier
  // A queue that shows an end marker is held until every queue of the
  // slice does, and then the four markers leave as one.
  wire [3:0] marked = {queue_words[155], queue_words[116], queue_words[77], queue_words[38]};
  wire [3:0] ready  = ~queue_empty;

  wire can_send   = (credits != 4'd0);
  wire barrier    = &(ready & marked);
  wire [3:0] request = ready & ~marked;

  // round robin, starting after the last grant
  wire [3:0] upper      = request & {after_last, 1'b0};
  wire [3:0] pool       = (upper != 4'b0000) ? upper : request;
  wire [3:0] first      = {pool[3] & ~pool[2] & ~pool[1] & ~pool[0], pool[2] & ~pool[1] & ~pool[0], pool[1] & ~pool[0], pool[0]};
  wire [3:0] grant      = {4{can_send}} & first;

  wire send_marker = can_send & barrier;
  wire send        = send_marker | (grant != 4'b0000);

  assign queue_pop = send_marker ? 4'b1111 : grant;

  reg [38:0] granted_word;

  always @(*) begin
    granted_word = {39{send_marker}} & END_MARKER;
    for (h = 0; h < 4; h = h + 1) begin
      granted_word = granted_word | ({39{grant[h]}} & queue_words[39*h +: 39]);
    end
  end

  // output register and credits
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= 39'd0;
      credits    <= 4'd0;
      after_last <= 3'b000;
    end else begin
      out_valid  <= send;
      out_data   <= granted_word;
      credits    <= credits + {3'b000, credit} - {3'b000, send};
      if (grant != 4'b0000) begin
        after_last <= {grant[2] | grant[1] | grant[0], grant[1] | grant[0], grant[0]};
      end
    end
  end

  assign upd_valid = out_valid;
  assign upd_data  = out_data;

endmodule
