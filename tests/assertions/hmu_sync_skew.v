// ============================================================================
// hmu_sync_skew.v : synchronizer model that may resolve one cycle late
// ============================================================================

// Stands in for rtl/hmu_sync.v. A change of d is taken by the first stage
// at once or, at random, one clock later, as a flop that goes metastable on
// the edge may resolve to the old value. Each instance draws on its own.
module hmu_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg meta;
  reg stable;
  reg held;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
      held   <= 1'b0;
    end else begin
      stable <= meta;
      if ((d != meta) && !held && ($urandom % 2 == 0)) begin
        held <= 1'b1;
      end else begin
        meta <= d;
        held <= 1'b0;
      end
    end
  end

  assign q = stable;

endmodule
