// ============================================================================
// hmu_slice_list.v : sorted list of one host's hottest entries
// ============================================================================

module hmu_slice_list #(
  parameter SLOTS = 8
) (
  input         clk,
  input         rst_n,

  // offers inserted in this cycle
  input  [3:0]  insert_valid,
  input  [39:0] insert_key,
  input  [79:0] insert_tag,
  input  [7:0]  insert_set,
  input  [15:0] insert_ahead,

  // keys of the offers inserted next, and how this cycle's offers rank against them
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
  reg [10*SLOTS-1:0] key;
  reg [20*SLOTS-1:0] tag;
  reg [8*SLOTS-1:0]  set;
  reg [4*SLOTS-1:0]  ahead;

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

  // next contents: each slot takes one moved slot or one offer, or the slot
  // below it on a pop
  reg [10*SLOTS-1:0] next_key;
  reg [20*SLOTS-1:0] next_tag;
  reg [8*SLOTS-1:0]  next_set;
  reg [4*SLOTS-1:0]  next_ahead;
  integer            p;
  integer            k;
  integer            m;
  reg                take;

  always @(*) begin
    next_key   = {(10*SLOTS){1'b0}};
    next_tag   = {(20*SLOTS){1'b0}};
    next_set   = {(8*SLOTS){1'b0}};
    next_ahead = {(4*SLOTS){1'b0}};
    for (p = 0; p < SLOTS; p = p + 1) begin
      for (k = 0; k < 5; k = k + 1) begin
        if (p >= k) begin
          take                = ~pop & shift_is[5*(p-k)+k];
          next_key[10*p +: 10] = next_key[10*p +: 10] | ({10{take}} & key[10*(p-k) +: 10]);
          next_tag[20*p +: 20] = next_tag[20*p +: 20] | ({20{take}} & tag[20*(p-k) +: 20]);
          next_set[8*p +: 8]   = next_set[8*p +: 8]   | ({8{take}}  & set[8*(p-k) +: 8]);
          next_ahead[4*p +: 4] = next_ahead[4*p +: 4] | ({4{take}}  & slot_before[4*(p-k) +: 4]);
        end
      end
      for (m = 0; m < 4; m = m + 1) begin
        take                = rank_is[SLOTS*m+p];
        next_key[10*p +: 10] = next_key[10*p +: 10] | ({10{take}} & insert_key[10*m +: 10]);
        next_tag[20*p +: 20] = next_tag[20*p +: 20] | ({20{take}} & insert_tag[20*m +: 20]);
        next_set[8*p +: 8]   = next_set[8*p +: 8]   | ({8{take}}  & insert_set);
        next_ahead[4*p +: 4] = next_ahead[4*p +: 4] | ({4{take}}  & insert_before[4*m +: 4]);
      end
      if (p < SLOTS - 1) begin
        take                = pop;
        next_key[10*p +: 10] = next_key[10*p +: 10] | ({10{take}} & key[10*(p+1) +: 10]);
        next_tag[20*p +: 20] = next_tag[20*p +: 20] | ({20{take}} & tag[20*(p+1) +: 20]);
        next_set[8*p +: 8]   = next_set[8*p +: 8]   | ({8{take}}  & set[8*(p+1) +: 8]);
        next_ahead[4*p +: 4] = next_ahead[4*p +: 4] | ({4{take}}  & slot_before[4*(p+1) +: 4]);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      key <= {(10*SLOTS){1'b0}};
    end else begin
      key <= next_key;
    end
  end

  always @(posedge clk) begin
    tag   <= next_tag;
    set   <= next_set;
    ahead <= next_ahead;
  end

  assign head_key = key[9:0];
  assign head_tag = tag[19:0];
  assign head_set = set[7:0];

endmodule
