// ============================================================================
// hmu_ingress_counter.v : 32-bit event counter in two halves
// ============================================================================

module hmu_ingress_counter (
  input         clk,
  input         rst_n,
  input         scan_en,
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
      low_full <= 1'b0;
    end else if (increment) begin
      low      <= low + 16'd1;
      low_full <= (low == 16'hFFFE);
    end
  end

  // high half, clocked only on a carry
  wire high_load = ~rst_n | (increment & low_full);
  wire high_clk;

  hmu_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always @(posedge high_clk) begin
    if (!rst_n) begin
      high <= 16'd0;
    end else begin
      high <= high + 16'd1;
    end
  end

  assign value = {high, low};

endmodule
