// ============================================================================
// hmu_sync.v : two-flop single-bit synchronizer
// ============================================================================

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

  always @(posedge clk) begin
    if (!rst_n) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta   <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
