// ============================================================================
// hmu_ingress_counter.v : 32-bit event counter in two halves
// ============================================================================

module hmu_ingress_counter (
  input         clk,
  input         rst_n,
  input         increment,
  output [31:0] value
);

  reg [15:0] low;
  reg [15:0] high;
  reg        low_full;

  // low_full is set one count ahead, so both halves step on the same edge
  // and a read never sees a half-carried value.
  always @(posedge clk) begin
    if (!rst_n) begin
      low      <= 16'd0;
      high     <= 16'd0;
      low_full <= 1'b0;
    end else if (increment) begin
      low      <= low + 16'd1;
      high     <= high + {15'd0, low_full};
      low_full <= (low == 16'hFFFE);
    end
  end

  assign value = {high, low};

endmodule
