// ============================================================================
// hmu_assertions.sv : ring handshake order and partition valids in reset
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Ring node: request toggle against the down flag
// ----------------------------------------------------------------------------

// The two synchronizers of the ring bridge can resolve one clk cycle apart
// in silicon, so the clk side is safe only if the request toggle and the
// down flag never change on the same ring_clk edge, and if the toggle only
// clears while the flag is up.
module hmu_ring_order_check (
  input       ring_clk,
  input       ring_rst_n,
  input [2:0] node_id,
  input       request_toggle,
  input       ring_down
);

  // armed once the power-on reset has acted
  int   reset_edges = 0;
  logic armed = 1'b0;

  initial $display("assertion bound: %m");

  always @(posedge ring_clk) begin
    reset_edges <= ring_rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 2)
      armed <= 1'b1;
  end

  assert property (@(posedge ring_clk) disable iff (!armed)
                   $changed(ring_down) |-> $stable(request_toggle))
    else $error("ring node %0d: request toggle changed on the ring_clk edge on which the down flag changed",
                node_id);

  assert property (@(posedge ring_clk) disable iff (!armed)
                   (ring_down && $past(ring_down)) |-> !$rose(request_toggle))
    else $error("ring node %0d: request toggle rose while the down flag was up", node_id);

endmodule

// ----------------------------------------------------------------------------
// Partition port valid against its sender's reset
// ----------------------------------------------------------------------------

// rst_n is the reset that the sender's own flops see, so the valid must be
// low in every cycle that follows a clock edge with rst_n low.
module hmu_reset_quiet_check #(
  parameter int    WIDTH = 1,
  parameter string PORT  = "valid"
) (
  input             clk,
  input             rst_n,
  input [WIDTH-1:0] valid
);

  int   reset_edges = 0;
  logic armed = 1'b0;

  initial $display("assertion bound: %m");

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 2)
      armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!armed) !$past(rst_n) |-> (valid == '0))
    else $error("%s is %b in the cycle after a clock edge with its sender in reset", PORT, valid);

endmodule

// ----------------------------------------------------------------------------
// Bindings
// ----------------------------------------------------------------------------

bind hmu_ring_node hmu_ring_order_check u_ring_order_check (
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .node_id        (node_id),
  .request_toggle (request_toggle),
  .ring_down      (ring_down)
);

bind hmu_ring_node hmu_reset_quiet_check #(.PORT("ring_out_valid")) u_ring_quiet_check (
  .clk   (ring_clk),
  .rst_n (ring_rst_n),
  .valid (ring_out_valid)
);

bind hmu_ingress hmu_reset_quiet_check #(.WIDTH(4), .PORT("upd3_valid to upd0_valid")) u_update_quiet_check (
  .clk   (clk),
  .rst_n (reset_n),
  .valid ({upd3_valid, upd2_valid, upd1_valid, upd0_valid})
);

bind hmu_slice hmu_reset_quiet_check #(.PORT("lst_valid")) u_list_quiet_check (
  .clk   (clk),
  .rst_n (reset_n),
  .valid (lst_valid)
);

bind hmu_top_quota hmu_reset_quiet_check #(.PORT("quota_valid")) u_quota_quiet_check (
  .clk   (clk),
  .rst_n (rst_n),
  .valid (quota_valid)
);
