// ============================================================================
// hmu_reset_sync.v : two-stage reset synchronizer
// ============================================================================

module hmu_reset_sync (
  input  clk,
  input  rst_n,
  output rst_sync_n
);

  reg [1:0] stage;

  // Assert at once, release on the second clock edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_sync_n = stage[1];

endmodule
