// ============================================================================
// hmu_clock_gate.v : register bank clock gate around the kit ICG
// ============================================================================

module hmu_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  // The kit cell latches enable and test_enable while clk is low. This is
  // the only kit cell that the RTL names.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
