// ============================================================================
// hmu_slice_registers.v : slice status registers
// ============================================================================

module hmu_slice_registers (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             event_update,
  input             event_decay,
  input             event_noway,
  input      [43:0] occupancy,
  input             reg_write,
  input      [7:0]  reg_addr,
  output reg [31:0] reg_rdata,
  output            reg_error
);

  reg [31:0] updates;
  reg [31:0] drop_decay;
  reg [31:0] drop_noway;

  // counters
  wire updates_load    = ~rst_n | event_update;
  wire drop_decay_load = ~rst_n | event_decay;
  wire drop_noway_load = ~rst_n | event_noway;
  wire updates_clk;
  wire drop_decay_clk;
  wire drop_noway_clk;

  hmu_clock_gate u_gate_updates (
    .clk         (clk),
    .enable      (updates_load),
    .test_enable (scan_en),
    .gated_clk   (updates_clk)
  );

  hmu_clock_gate u_gate_drop_decay (
    .clk         (clk),
    .enable      (drop_decay_load),
    .test_enable (scan_en),
    .gated_clk   (drop_decay_clk)
  );

  hmu_clock_gate u_gate_drop_noway (
    .clk         (clk),
    .enable      (drop_noway_load),
    .test_enable (scan_en),
    .gated_clk   (drop_noway_clk)
  );

  always @(posedge updates_clk) begin
    if (!rst_n) begin
      updates <= 32'd0;
    end else begin
      updates <= updates + 32'd1;
    end
  end

  always @(posedge drop_decay_clk) begin
    if (!rst_n) begin
      drop_decay <= 32'd0;
    end else begin
      drop_decay <= drop_decay + 32'd1;
    end
  end

  always @(posedge drop_noway_clk) begin
    if (!rst_n) begin
      drop_noway <= 32'd0;
    end else begin
      drop_noway <= drop_noway + 32'd1;
    end
  end

  // read decode
  // Every slice register is read-only, so a write always answers status 2.
  wire known = (reg_addr >= 8'h01) & (reg_addr <= 8'h07);

  assign reg_error = reg_write | ~known;

  always @(*) begin
    case (reg_addr)
      8'h01:   reg_rdata = {21'd0, occupancy[10:0]};
      8'h02:   reg_rdata = {21'd0, occupancy[21:11]};
      8'h03:   reg_rdata = {21'd0, occupancy[32:22]};
      8'h04:   reg_rdata = {21'd0, occupancy[43:33]};
      8'h05:   reg_rdata = updates;
      8'h06:   reg_rdata = drop_decay;
      8'h07:   reg_rdata = drop_noway;
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
