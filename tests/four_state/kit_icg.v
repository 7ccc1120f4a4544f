// ============================================================================
// kit_icg.v : zero-delay model of the kit clock gate cell
// ============================================================================

// The platform's Verilog holds only the RVT clock gates, so the RTL
// simulations take this model of the LVT cell that hmu_clock_gate names.
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enabled;

  // latch, open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
