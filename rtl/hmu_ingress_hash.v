// ============================================================================
// hmu_ingress_hash.v : page hash into tag, set and slice
// ============================================================================

module hmu_ingress_hash (
  input  [1:0]  host,
  input  [29:0] page,
  output [31:0] key
);

  wire [19:0] tag = page[29:10];

  // set
  wire [7:0] set = page[9:2] ^ tag[7:0] ^ tag[15:8] ^ {4'b0000, tag[19:16]};

  // slice
  // T is linear, so the tag groups are folded first and mapped once.
  wire [1:0] page_groups = page[1:0] ^ page[3:2] ^ page[5:4] ^ page[7:6] ^ page[9:8];
  wire [1:0] tag_groups  = page[11:10] ^ page[13:12] ^ page[15:14] ^ page[17:16] ^ page[19:18]
                         ^ page[21:20] ^ page[23:22] ^ page[25:24] ^ page[27:26] ^ page[29:28];
  wire [1:0] slice       = page_groups ^ {tag_groups[1] ^ tag_groups[0], tag_groups[1]};

  assign key = {host, tag, set, slice};

endmodule
