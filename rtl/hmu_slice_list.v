// ============================================================================
// hmu_slice_list.v : sorted list of one host's hottest entries
// ============================================================================

module hmu_slice_list #(
  parameter SLOTS = 8
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  // offers inserted in this cycle, and the payload of the previous cycle's offers
  input  [3:0]  insert_valid,
  input  [39:0] insert_key,
  input  [15:0] insert_ahead,
  input  [79:0] payload_tag,
  input  [7:0]  payload_set,

  // offers inserted next, and how this cycle's offers rank against them
  input  [3:0]  coming_valid,
  input  [39:0] coming_key,
  input  [15:0] insert_before,

  input         pop,
  output [9:0]  head_key,
  output [19:0] head_tag,
  output [7:0]  head_set
);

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

  // one-hot count of set bits
  function [4:0] count_is;
    input [3:0] bits;
    begin
      case (bits)
        4'b0000:                                              count_is = 5'b00001;
        4'b0001, 4'b0010, 4'b0100, 4'b1000:                   count_is = 5'b00010;
        4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: count_is = 5'b00100;
        4'b1111:                                              count_is = 5'b10000;
        default:                                              count_is = 5'b01000;
      endcase
    end
  endfunction

  // Slot 0 holds the highest key. A key of zero marks an empty slot, and
  // only the keys are reset. Each slot also carries its order against the
  // offers being inserted (bit 4i+j: slot i ranks ahead of offer j), worked
  // out one cycle early so that no key compare sits in the insert loop.
  // Tag and set follow the keys one cycle later, steered by the registered
  // moves, so that the wide payload stays out of the insert loop.
  reg [10*SLOTS-1:0] key;
  reg [4*SLOTS-1:0]  ahead;
  reg [20*SLOTS-1:0] tag;
  reg [8*SLOTS-1:0]  set;
  reg [10*SLOTS-1:0] moved;

  // slots against the coming offers
  wire [4*SLOTS-1:0] slot_before;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
      for (j = 0; j < 4; j = j + 1) begin : g_offer
        assign slot_before[4*i+j] = at_least(key[10*i +: 10], coming_key[10*j +: 10]);
      end
    end
  endgenerate

  // merged ranks
  // A slot moves down by the number of offers with a higher key. An offer
  // lands below every slot with an equal or higher key and below every
  // offer that ranks ahead of it (higher key, or equal key and lower way).
  reg [5*SLOTS-1:0] shift_is;
  reg [4*SLOTS-1:0] place_is;
  reg [19:0]        after_is;
  reg [4*SLOTS-1:0] rank_is;
  integer           s;
  integer           n;
  integer           r;

  always @(*) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      shift_is[5*s +: 5] = count_is(insert_valid & ~ahead[4*s +: 4]);
    end

    for (n = 0; n < 4; n = n + 1) begin
      after_is[5*n +: 5] = count_is(insert_valid & insert_ahead[4*n +: 4]);
      place_is[SLOTS*n]  = ~ahead[n];
      for (s = 1; s < SLOTS; s = s + 1) begin
        place_is[SLOTS*n+s] = ahead[4*(s-1)+n] & ~ahead[4*s+n];
      end
    end

    for (n = 0; n < 4; n = n + 1) begin
      for (s = 0; s < SLOTS; s = s + 1) begin
        rank_is[SLOTS*n+s] = 1'b0;
        for (r = 0; r < 4; r = r + 1) begin
          if (s >= r) begin
            rank_is[SLOTS*n+s] = rank_is[SLOTS*n+s] | (after_is[5*n+r] & place_is[SLOTS*n+s-r]);
          end
        end
        rank_is[SLOTS*n+s] = rank_is[SLOTS*n+s] & insert_valid[n];
      end
    end
  end

  // next keys: each slot takes one moved slot or one offer, or the slot
  // below it on a pop (moves bit 10p+k: slot p-k, 5+m: offer m, 9: slot p+1)
  reg [10*SLOTS-1:0] next_key;
  reg [4*SLOTS-1:0]  next_ahead;
  reg [10*SLOTS-1:0] next_moved;
  integer            p;
  integer            k;
  integer            m;
  integer            t;
  integer            u;
  integer            v;

  always @(*) begin
    next_moved = {(10*SLOTS){1'b0}};
    for (p = 0; p < SLOTS; p = p + 1) begin
      for (k = 0; k < 5; k = k + 1) begin
        if (p >= k) begin
          next_moved[10*p+k] = ~pop & shift_is[5*(p-k)+k];
        end
      end
      for (m = 0; m < 4; m = m + 1) begin
        next_moved[10*p+5+m] = rank_is[SLOTS*m+p];
      end
      if (p < SLOTS - 1) begin
        next_moved[10*p+9] = pop;
      end
    end
  end

  always @(*) begin
    next_key   = {(10*SLOTS){1'b0}};
    next_ahead = {(4*SLOTS){1'b0}};
    for (t = 0; t < SLOTS; t = t + 1) begin
      for (u = 0; u < 5; u = u + 1) begin
        if (t >= u) begin
          next_key[10*t +: 10] = next_key[10*t +: 10] | ({10{next_moved[10*t+u]}} & key[10*(t-u) +: 10]);
          next_ahead[4*t +: 4] = next_ahead[4*t +: 4] | ({4{next_moved[10*t+u]}}  & slot_before[4*(t-u) +: 4]);
        end
      end
      for (v = 0; v < 4; v = v + 1) begin
        next_key[10*t +: 10] = next_key[10*t +: 10] | ({10{next_moved[10*t+5+v]}} & insert_key[10*v +: 10]);
        next_ahead[4*t +: 4] = next_ahead[4*t +: 4] | ({4{next_moved[10*t+5+v]}}  & insert_before[4*v +: 4]);
      end
      if (t < SLOTS - 1) begin
        next_key[10*t +: 10] = next_key[10*t +: 10] | ({10{next_moved[10*t+9]}} & key[10*(t+1) +: 10]);
        next_ahead[4*t +: 4] = next_ahead[4*t +: 4] | ({4{next_moved[10*t+9]}}  & slot_before[4*(t+1) +: 4]);
      end
    end
  end

  // payload one cycle behind
  reg [20*SLOTS-1:0] next_tag;
  reg [8*SLOTS-1:0]  next_set;
  integer            q;
  integer            d;
  integer            o;

  always @(*) begin
    next_tag = {(20*SLOTS){1'b0}};
    next_set = {(8*SLOTS){1'b0}};
    for (q = 0; q < SLOTS; q = q + 1) begin
      for (d = 0; d < 5; d = d + 1) begin
        if (q >= d) begin
          next_tag[20*q +: 20] = next_tag[20*q +: 20] | ({20{moved[10*q+d]}} & tag[20*(q-d) +: 20]);
          next_set[8*q +: 8]   = next_set[8*q +: 8]   | ({8{moved[10*q+d]}}  & set[8*(q-d) +: 8]);
        end
      end
      for (o = 0; o < 4; o = o + 1) begin
        next_tag[20*q +: 20] = next_tag[20*q +: 20] | ({20{moved[10*q+5+o]}} & payload_tag[20*o +: 20]);
        next_set[8*q +: 8]   = next_set[8*q +: 8]   | ({8{moved[10*q+5+o]}}  & payload_set);
      end
      if (q < SLOTS - 1) begin
        next_tag[20*q +: 20] = next_tag[20*q +: 20] | ({20{moved[10*q+9]}} & tag[20*(q+1) +: 20]);
        next_set[8*q +: 8]   = next_set[8*q +: 8]   | ({8{moved[10*q+9]}}  & set[8*(q+1) +: 8]);
      end
    end
  end

  // clock gates
  // These are coarse gates ahead of banks that keep their hold terms, which
  // also serve slots that stay while others move. With no insert and no pop
  // every key stays. Moved then keeps its last pattern, so tag and set must
  // load only in the cycle after a key load. The ahead flags are read only
  // with their offers, so they load in the cycle before.
  wire key_load     = ~rst_n | (|insert_valid) | pop;
  wire ahead_load   = |coming_valid;
  reg  payload_load;
  wire key_clk;
  wire ahead_clk;
  wire payload_clk;

  always @(posedge clk) begin
    payload_load <= key_load;
  end

  hmu_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  hmu_clock_gate u_gate_ahead (
    .clk         (clk),
    .enable      (ahead_load),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  hmu_clock_gate u_gate_payload (
    .clk         (clk),
    .enable      (payload_load),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // slot registers
  always @(posedge key_clk) begin
    if (!rst_n) begin
      key <= {(10*SLOTS){1'b0}};
    end else begin
      key <= next_key;
    end
  end

  always @(posedge key_clk) begin
    moved <= next_moved;
  end

  always @(posedge ahead_clk) begin
    ahead <= next_ahead;
  end

  always @(posedge payload_clk) begin
    tag <= next_tag;
    set <= next_set;
  end

  assign head_key = key[9:0];
  assign head_tag = tag[19:0];
  assign head_set = set[7:0];

endmodule
