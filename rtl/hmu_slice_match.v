// ============================================================================
// hmu_slice_match.v : set compare flags for one update key
// ============================================================================

module hmu_slice_match (
  input  [127:0] entries,
  input  [1:0]   host,
  input  [19:0]  tag,
  input  [7:0]   increment,
  output [3:0]   filled,
  output [3:0]   hit,
  output [3:0]   own,
  output [3:0]   low_enough,
  output [5:0]   order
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

  // per way
  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      wire [9:0]  count   = entries[32*w +: 10];
      wire [1:0]  owner   = entries[32*w+10 +: 2];
      wire [19:0] way_tag = entries[32*w+12 +: 20];

      assign filled[w]     = |count;
      assign own[w]        = filled[w] & (owner == host);
      assign hit[w]        = own[w] & (way_tag == tag);
      assign low_enough[w] = at_least({2'b00, increment}, count);
    end
  endgenerate

  // pairwise count order, bit set when the lower way's count is not above
  assign order[0] = at_least(entries[41:32],  entries[9:0]);
  assign order[1] = at_least(entries[73:64],  entries[9:0]);
  assign order[2] = at_least(entries[105:96], entries[9:0]);
  assign order[3] = at_least(entries[73:64],  entries[41:32]);
  assign order[4] = at_least(entries[105:96], entries[41:32]);
  assign order[5] = at_least(entries[105:96], entries[73:64]);

endmodule
