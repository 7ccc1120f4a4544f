// ============================================================================
// kit_icg_model.v : zero-delay model of the kit clock gate for duty runs
// ============================================================================

// The platform ships Verilog for the RVT clock gates only, so the duty runs
// simulate the LVT cell that hmu_clock_gate names with this model.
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
