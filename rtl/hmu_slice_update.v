// ============================================================================
// hmu_slice_update.v : count update and way selection for one set
// ============================================================================

module hmu_slice_update (
  input              update,
  input              sweep,
  input      [1:0]   host,
  input      [19:0]  tag,
  input      [7:0]   increment,
  input              forward,
  input      [127:0] stage_data,
  input      [21:0]  stage_flags,
  input      [127:0] write_data,
  input      [11:0]  write_flags,
  input      [3:0]   under,
  input      [1:0]   next_host,
  input      [19:0]  next_tag,
  output reg [127:0] result,
  output     [3:0]   write_way,
  output     [11:0]  result_flags,
  output             miss,
  output             gain,
  output     [3:0]   loss,
  output             drop_decay,
  output             drop_noway
);

  // lowest count among the eligible ways, lower way on a tie
  function [3:0] lowest;
    input [3:0]  eligible;
    input [15:0] beats;
    integer      way;
    integer      other;
    begin
      for (way = 0; way < 4; way = way + 1) begin
        lowest[way] = eligible[way];
        for (other = 0; other < 4; other = other + 1) begin
          if (other != way) begin
            lowest[way] = lowest[way] & (~eligible[other] | beats[4*way+other]);
          end
        end
      end
    end
  endfunction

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

  // flags of the set as the previous update left it
  // The stage flags come from the read data a cycle early, and the key
  // flags of a set handed over by the previous update come with it from
  // the write register. Only the counts handed over are compared here.
  wire [3:0] forward_low_enough;
  wire [5:0] forward_order;

  assign forward_low_enough[0] = at_least({2'b00, increment}, write_data[9:0]);
  assign forward_low_enough[1] = at_least({2'b00, increment}, write_data[41:32]);
  assign forward_low_enough[2] = at_least({2'b00, increment}, write_data[73:64]);
  assign forward_low_enough[3] = at_least({2'b00, increment}, write_data[105:96]);
  assign forward_order[0]      = at_least(write_data[41:32],  write_data[9:0]);
  assign forward_order[1]      = at_least(write_data[73:64],  write_data[9:0]);
  assign forward_order[2]      = at_least(write_data[105:96], write_data[9:0]);
  assign forward_order[3]      = at_least(write_data[73:64],  write_data[41:32]);
  assign forward_order[4]      = at_least(write_data[105:96], write_data[41:32]);
  assign forward_order[5]      = at_least(write_data[105:96], write_data[73:64]);

  wire [21:0]  forward_flags = {forward_order, forward_low_enough, write_flags};
  wire [21:0]  flags         = forward ? forward_flags : stage_flags;
  wire [127:0] current       = forward ? write_data : stage_data;
  wire [3:0]   filled        = flags[3:0];
  wire [3:0]   hit           = flags[7:4];
  wire [3:0]   own           = flags[11:8];
  wire [3:0]   low_enough    = flags[15:12];
  wire [5:0]   order         = flags[21:16];

  // beats bit 4a+b: way a wins over way b
  wire [15:0] beats;

  assign beats[0]  = 1'b1;
  assign beats[1]  = order[0];
  assign beats[2]  = order[1];
  assign beats[3]  = order[2];
  assign beats[4]  = ~order[0];
  assign beats[5]  = 1'b1;
  assign beats[6]  = order[3];
  assign beats[7]  = order[4];
  assign beats[8]  = ~order[1];
  assign beats[9]  = ~order[3];
  assign beats[10] = 1'b1;
  assign beats[11] = order[5];
  assign beats[12] = ~order[2];
  assign beats[13] = ~order[4];
  assign beats[14] = ~order[5];
  assign beats[15] = 1'b1;

  // per way values
  wire [3:0]  over;
  wire [39:0] raised;
  wire [39:0] lowered;
  wire [7:0]  owner_all;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      wire [9:0]  count = current[32*w +: 10];
      wire [1:0]  owner = current[32*w+10 +: 2];
      wire [10:0] total = {1'b0, count} + {3'b000, increment};

      assign over[w]             = ~under[owner];
      assign raised[10*w +: 10]  = total[10] ? 10'd1023 : total[9:0];
      assign lowered[10*w +: 10] = count - {2'b00, increment};
      assign owner_all[2*w +: 2] = owner;
    end
  endgenerate

  // way choice
  wire any_hit    = |hit;
  wire any_empty  = ~&filled;
  wire any_over   = |over;
  wire host_under = under[host];
  wire allocate   = update & ~any_hit & host_under & any_empty;
  wire own_case   = update & ~any_hit & ~host_under;
  wire full_case  = update & ~any_hit & host_under & ~any_empty;

  wire [3:0] first_empty;

  assign first_empty[0] = ~filled[0];
  assign first_empty[1] = filled[0] & ~filled[1];
  assign first_empty[2] = filled[0] & filled[1] & ~filled[2];
  assign first_empty[3] = filled[0] & filled[1] & filled[2] & ~filled[3];

  wire [3:0] select_own  = lowest(own, beats);
  wire [3:0] select_over = lowest(over, beats);
  wire [3:0] select_any  = lowest(4'b1111, beats);

  wire [3:0] candidate = ({4{own_case}} & select_own)
                       | ({4{full_case & any_over}} & select_over)
                       | ({4{full_case & ~any_over}} & select_any);

  wire [3:0] replace = candidate & low_enough;
  wire [3:0] decay   = candidate & ~low_enough;
  wire [3:0] insert  = ({4{allocate}} & first_empty) | replace;
  wire [3:0] bump    = {4{update}} & hit;

  // new set contents
  integer way;
  always @(*) begin
    for (way = 0; way < 4; way = way + 1) begin
      if (sweep) begin
        result[32*way +: 32] = {current[32*way+10 +: 22], 1'b0, current[32*way+1 +: 9]};
      end else if (bump[way]) begin
        result[32*way +: 32] = {current[32*way+10 +: 22], raised[10*way +: 10]};
      end else if (insert[way]) begin
        result[32*way +: 32] = {tag, host, 2'b00, increment};
      end else if (decay[way]) begin
        result[32*way +: 32] = {current[32*way+10 +: 22], lowered[10*way +: 10]};
      end else begin
        result[32*way +: 32] = current[32*way +: 32];
      end
    end
  end

  // key flags of the new set against the following update
  wire next_same = (next_host == host) & (next_tag == tag);

  generate
    for (w = 0; w < 4; w = w + 1) begin : g_next
      wire next_owner = (current[32*w+10 +: 2] == next_host);
      wire next_match = next_owner & (current[32*w+12 +: 20] == next_tag);
      wire kept       = sweep ? |current[32*w+1 +: 9] : filled[w];

      assign result_flags[w]   = insert[w] | kept;
      assign result_flags[4+w] = insert[w] ? next_same : (next_match & kept);
      assign result_flags[8+w] = insert[w] ? (next_host == host) : (next_owner & kept);
    end
  endgenerate

  // occupancy and counters
  genvar h;
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_host
      assign loss[h] = (replace[0] & (owner_all[1:0] == h))
                     | (replace[1] & (owner_all[3:2] == h))
                     | (replace[2] & (owner_all[5:4] == h))
                     | (replace[3] & (owner_all[7:6] == h));
    end
  endgenerate

  assign write_way  = {4{sweep}} | bump | insert | decay;
  assign miss       = update & ~any_hit;
  assign gain       = allocate | (|replace);
  assign drop_decay = |decay;
  assign drop_noway = own_case & ~|own;

endmodule
