// ============================================================================
// hmu_top_epoch.v : epoch timer and epoch counter
// ============================================================================

module hmu_top_epoch (
  input         clk,
  input         rst_n,
  input  [19:0] epoch_cycles,
  output reg    epoch_end,
  output [31:0] epoch_count
);

  reg [19:0] remaining;

  wire last_cycle = (remaining == 20'd1);

  // Down counter, reloaded with the length of the next epoch
  always @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 20'd4096;
      epoch_end <= 1'b0;
    end else begin
      epoch_end <= last_cycle;
      if (last_cycle) begin
        remaining <= epoch_cycles;
      end else begin
        remaining <= remaining - 20'd1;
      end
    end
  end

  hmu_top_count32 u_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (epoch_end),
    .value     (epoch_count)
  );

endmodule
