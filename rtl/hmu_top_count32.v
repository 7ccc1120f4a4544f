// ============================================================================
// hmu_top_count32.v : 32-bit event counter, split carry
// ============================================================================

module hmu_top_count32 (
  input         clk,
  input         rst_n,
  input         increment,
  output [31:0] value
);

  reg [15:0] low;
  reg [15:0] high;
  reg        low_full;

  // The carry flag lags the low half by one cycle, so two increments must
  // be at least two cycles apart. Epoch ends and report drops always are.
  always @(posedge clk) begin
    if (!rst_n) begin
      low      <= 16'd0;
      high     <= 16'd0;
      low_full <= 1'b0;
    end else begin
      low_full <= &low;
      if (increment) begin
        low <= low + 16'd1;
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end
  end

  assign value = {high, low};

endmodule
