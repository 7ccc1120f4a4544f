// ============================================================================
// hmu_slice_registers.v : slice status registers
// ============================================================================

module hmu_slice_registers (
  input             clk,
  input             rst_n,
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
  always @(posedge clk) begin
    if (!rst_n) begin
      updates    <= 32'd0;
      drop_decay <= 32'd0;
      drop_noway <= 32'd0;
    end else begin
      if (event_update) begin
        updates <= updates + 32'd1;
      end
      if (event_decay) begin
        drop_decay <= drop_decay + 32'd1;
      end
      if (event_noway) begin
        drop_noway <= drop_noway + 32'd1;
      end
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
