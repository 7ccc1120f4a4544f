// ============================================================================
// hmu_gate_assertions.sv : clock gate behaviour and bank load coverage
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Gates covered by a bank check
// ----------------------------------------------------------------------------

package hmu_gate_registry;
  bit covered [string];
endpackage

// ----------------------------------------------------------------------------
// Clock gate: gated clock against the latched enable
// ----------------------------------------------------------------------------

// Bound into every hmu_clock_gate. The gated clock must pulse in exactly
// the cycles whose rising clk edge found enable or test_enable high, and
// only while clk is high. The bench holds scan_en at 0, so test_enable
// stays low. At the end of the run the gate must be covered by a bank check.
module hmu_clock_gate_check (
  input clk,
  input enable,
  input test_enable,
  input gated_clk
);

  int   edges = 0;
  logic armed = 1'b0;
  logic expect_open = 1'b0;
  int   pulses = 0;
  string gate;

  initial begin
    $display("assertion bound: %m");
    gate = $sformatf("%m");
    while (gate.len() > 0 && gate[gate.len() - 1] != ".")
      gate = gate.substr(0, gate.len() - 2);
    gate = gate.substr(0, gate.len() - 2);
  end

  always @(posedge clk) begin
    expect_open <= enable | test_enable;
    edges <= edges + 1;
    if (edges >= 2)
      armed <= 1'b1;
  end

  always @(posedge gated_clk) begin
    pulses = pulses + 1;
    if (armed && !clk)
      $error("%s: gated clock rose while clk is low", gate);
  end

  always @(negedge clk) begin
    if (armed && pulses != (expect_open ? 1 : 0))
      $error("%s: gated clock pulsed %0d times in a cycle whose edge found the gate %s", gate, pulses,
             expect_open ? "open" : "closed");
    pulses = 0;
  end

  assert property (@(posedge clk) disable iff (!armed) !test_enable)
    else $error("%s: test_enable is high in functional mode", gate);

  final begin
    if (!hmu_gate_registry::covered.exists(gate))
      $error("%s: no bank check covers this clock gate", gate);
  end

endmodule

// ----------------------------------------------------------------------------
// Bank behind a gate: no load needed while the gate is closed
// ----------------------------------------------------------------------------

// load is the condition on which the bank took a new value before it was
// gated, or the ungated next value differing from the bank. In every cycle
// where it holds, the gate must be open. GATE names the gate instance in
// the bound module. When COUNT gates of a generate loop share a check,
// BLOCK names the loop, and bit i of enable and load is its iteration i.
module hmu_gate_bank_check #(
  parameter int    COUNT = 1,
  parameter string BLOCK = "",
  parameter string GATE  = "u_gate",
  parameter string BANK  = "bank"
) (
  input             clk,
  input             rst_n,
  input [COUNT-1:0] enable,
  input [COUNT-1:0] load
);

  int    reset_edges = 0;
  logic  armed = 1'b0;
  string scope;
  string names [COUNT];

  initial begin
    $display("assertion bound: %m");
    scope = $sformatf("%m");
    while (scope.len() > 0 && scope[scope.len() - 1] != ".")
      scope = scope.substr(0, scope.len() - 2);
    for (int i = 0; i < COUNT; i++) begin
      names[i] = BLOCK == "" ? {scope, GATE} : {scope, BLOCK, "[", $sformatf("%0d", i), "].", GATE};
      hmu_gate_registry::covered[names[i]] = 1'b1;
    end
  end

  // armed once the power-on reset has acted
  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 2)
      armed <= 1'b1;
  end

  for (genvar i = 0; i < COUNT; i++) begin : g_gate
    assert property (@(posedge clk) disable iff (!armed) load[i] |-> enable[i])
      else $error("%s: %s needs a load while its gate is closed", names[i], BANK);
  end

endmodule

// ----------------------------------------------------------------------------
// Bindings: every gate of the top
// ----------------------------------------------------------------------------

bind hmu_clock_gate hmu_clock_gate_check u_clock_gate_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

bind hmu_top_regs hmu_gate_bank_check #(.GATE("u_gate_settings"), .BANK("settings")) u_bank_settings (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_settings.enable | u_gate_settings.test_enable),
  .load   (~rst_n | (write & (reg_addr == EPOCH_CYCLES || reg_addr == QUOTA_CTRL || reg_addr == QUOTA_FIXED0 ||
                              reg_addr == QUOTA_FIXED1 || reg_addr == QUOTA_FIXED2 || reg_addr == QUOTA_FIXED3)))
);

bind hmu_top_list_fifo hmu_gate_bank_check #(.GATE("u_gate_entry"), .BANK("entries")) u_bank_entry (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_entry.enable | u_gate_entry.test_enable),
  .load   (in_valid)
);

bind hmu_top_merge hmu_gate_bank_check #(.GATE("u_gate_entry"), .BANK("merged entry")) u_bank_entry (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_entry.enable | u_gate_entry.test_enable),
  .load   (take_entry)
);

bind hmu_top_migration_reader hmu_gate_bank_check #(.COUNT(3), .BLOCK("g_buffer"), .GATE("u_gate_place"),
                                                    .BANK("buffer place")) u_bank_place (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({g_buffer[2].u_gate_place.enable | g_buffer[2].u_gate_place.test_enable,
            g_buffer[1].u_gate_place.enable | g_buffer[1].u_gate_place.test_enable,
            g_buffer[0].u_gate_place.enable | g_buffer[0].u_gate_place.test_enable}),
  .load   ({3{issued}} & {write_pointer == 2, write_pointer == 1, write_pointer == 0})
);

bind hmu_top_migration_reader hmu_gate_bank_check #(.GATE("u_gate_mig_data"), .BANK("mig_data")) u_bank_mig_data (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_mig_data.enable | u_gate_mig_data.test_enable),
  .load   (pop)
);

bind hmu_top_quota hmu_gate_bank_check #(.GATE("u_gate_taken"), .BANK("taken settings")) u_bank_taken (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_taken.enable | u_gate_taken.test_enable),
  .load   (~rst_n | epoch_end)
);

bind hmu_top_quota hmu_gate_bank_check #(.GATE("u_gate_pair"), .BANK("demand pairs")) u_bank_pair (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_pair.enable | u_gate_pair.test_enable),
  .load   (demand_valid)
);

bind hmu_top_quota hmu_gate_bank_check #(.GATE("u_gate_total"), .BANK("demand totals")) u_bank_total (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_total.enable | u_gate_total.test_enable),
  .load   (sum_valid)
);

bind hmu_top_quota hmu_gate_bank_check #(.GATE("u_gate_quota"), .BANK("quota_data")) u_bank_quota (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_quota.enable | u_gate_quota.test_enable),
  .load   (~rst_n | rank_valid)
);

bind hmu_top_report_writer hmu_gate_bank_check #(.GATE("u_gate_write_data"), .BANK("write_data"))
  u_bank_write_data (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_write_data.enable | u_gate_write_data.test_enable),
  .load   (write_host | write_global | (~second_valid & (fill_write | (state == HEADER))))
);

// ----------------------------------------------------------------------------
// Bindings: every gate of a slice
// ----------------------------------------------------------------------------

bind hmu_slice_registers hmu_gate_bank_check #(.GATE("u_gate_updates"), .BANK("UPDATES")) u_bank_updates (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_updates.enable | u_gate_updates.test_enable),
  .load   (~rst_n | event_update)
);

bind hmu_slice_registers hmu_gate_bank_check #(.GATE("u_gate_drop_decay"), .BANK("DROP_DECAY")) u_bank_drop_decay (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_drop_decay.enable | u_gate_drop_decay.test_enable),
  .load   (~rst_n | event_decay)
);

bind hmu_slice_registers hmu_gate_bank_check #(.GATE("u_gate_drop_noway"), .BANK("DROP_NOWAY")) u_bank_drop_noway (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_drop_noway.enable | u_gate_drop_noway.test_enable),
  .load   (~rst_n | event_noway)
);

bind hmu_slice_fifo hmu_gate_bank_check #(.COUNT(8), .BLOCK("g_entry"), .GATE("u_gate_entry"), .BANK("queue entry"))
  u_bank_entry (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({g_entry[7].u_gate_entry.enable | g_entry[7].u_gate_entry.test_enable,
            g_entry[6].u_gate_entry.enable | g_entry[6].u_gate_entry.test_enable,
            g_entry[5].u_gate_entry.enable | g_entry[5].u_gate_entry.test_enable,
            g_entry[4].u_gate_entry.enable | g_entry[4].u_gate_entry.test_enable,
            g_entry[3].u_gate_entry.enable | g_entry[3].u_gate_entry.test_enable,
            g_entry[2].u_gate_entry.enable | g_entry[2].u_gate_entry.test_enable,
            g_entry[1].u_gate_entry.enable | g_entry[1].u_gate_entry.test_enable,
            g_entry[0].u_gate_entry.enable | g_entry[0].u_gate_entry.test_enable}),
  .load   ({8{push}} & (8'd1 << write_pointer))
);

// The list banks loaded their next values in every cycle, so a load is
// needed wherever the next value differs from the bank. The move flags
// behind the key gate are read only by the payload load of the next cycle,
// so tags and sets are judged only after an open key gate: otherwise the
// moves are stale, where the ungated list held them at stay. The ahead flags
// are read only in the cycle after their offers are coming.
bind hmu_slice_list hmu_gate_bank_check #(.GATE("u_gate_key"), .BANK("keys")) u_bank_key (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_key.enable | u_gate_key.test_enable),
  .load   ((rst_n ? next_key : '0) != key)
);

bind hmu_slice_list hmu_gate_bank_check #(.GATE("u_gate_ahead"), .BANK("ahead flags")) u_bank_ahead (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_ahead.enable | u_gate_ahead.test_enable),
  .load   ((next_ahead != ahead) & (|coming_valid))
);

bind hmu_slice_list hmu_gate_bank_check #(.GATE("u_gate_payload"), .BANK("tags and sets")) u_bank_payload (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_payload.enable | u_gate_payload.test_enable),
  .load   (((next_tag != tag) | (next_set != set)) & payload_load)
);

bind hmu_slice_stream hmu_gate_bank_check #(.GATE("u_gate_data"), .BANK("lst_data")) u_bank_data (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_data.enable | u_gate_data.test_enable),
  .load   (send)
);

bind hmu_slice_pipeline hmu_gate_bank_check #(.GATE("u_gate_quota"), .BANK("quotas")) u_bank_quota (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_quota.enable | u_gate_quota.test_enable),
  .load   (~rst_n | quota_load)
);

bind hmu_slice_pipeline hmu_gate_bank_check #(.GATE("u_gate_demand"), .BANK("epoch demand")) u_bank_demand (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_demand.enable | u_gate_demand.test_enable),
  .load   (~rst_n | epoch_turn)
);

// ----------------------------------------------------------------------------
// Bindings: every gate of the ingress
// ----------------------------------------------------------------------------

bind hmu_ingress_counter hmu_gate_bank_check #(.GATE("u_gate_high"), .BANK("high half")) u_bank_high (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_high.enable | u_gate_high.test_enable),
  .load   (~rst_n | (increment & low_full))
);

bind hmu_ingress_buffer hmu_gate_bank_check #(.COUNT(8), .BLOCK("g_slot"), .GATE("u_gate_slot"), .BANK("buffer slot"))
  u_bank_slot (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({g_slot[7].u_gate_slot.enable | g_slot[7].u_gate_slot.test_enable,
            g_slot[6].u_gate_slot.enable | g_slot[6].u_gate_slot.test_enable,
            g_slot[5].u_gate_slot.enable | g_slot[5].u_gate_slot.test_enable,
            g_slot[4].u_gate_slot.enable | g_slot[4].u_gate_slot.test_enable,
            g_slot[3].u_gate_slot.enable | g_slot[3].u_gate_slot.test_enable,
            g_slot[2].u_gate_slot.enable | g_slot[2].u_gate_slot.test_enable,
            g_slot[1].u_gate_slot.enable | g_slot[1].u_gate_slot.test_enable,
            g_slot[0].u_gate_slot.enable | g_slot[0].u_gate_slot.test_enable}),
  .load   (write_slot & {8{record_valid & ~full}})
);

// A free slot took the word in every cycle before it was gated, but only a
// pushed word is read, so the load is needed with a push.
bind hmu_ingress_queue hmu_gate_bank_check #(.COUNT(2), .BLOCK("g_slot"), .GATE("u_gate_slot"), .BANK("queue slot"))
  u_bank_slot (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({g_slot[1].u_gate_slot.enable | g_slot[1].u_gate_slot.test_enable,
            g_slot[0].u_gate_slot.enable | g_slot[0].u_gate_slot.test_enable}),
  .load   (write_slot[1:0] & {2{push & ~full_flag}})
);

bind hmu_ingress_filter hmu_gate_bank_check #(.COUNT(12), .BLOCK("g_slot"), .GATE("u_gate_key"), .BANK("slot key"))
  u_bank_key (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({g_slot[11].u_gate_key.enable | g_slot[11].u_gate_key.test_enable,
            g_slot[10].u_gate_key.enable | g_slot[10].u_gate_key.test_enable,
            g_slot[9].u_gate_key.enable | g_slot[9].u_gate_key.test_enable,
            g_slot[8].u_gate_key.enable | g_slot[8].u_gate_key.test_enable,
            g_slot[7].u_gate_key.enable | g_slot[7].u_gate_key.test_enable,
            g_slot[6].u_gate_key.enable | g_slot[6].u_gate_key.test_enable,
            g_slot[5].u_gate_key.enable | g_slot[5].u_gate_key.test_enable,
            g_slot[4].u_gate_key.enable | g_slot[4].u_gate_key.test_enable,
            g_slot[3].u_gate_key.enable | g_slot[3].u_gate_key.test_enable,
            g_slot[2].u_gate_key.enable | g_slot[2].u_gate_key.test_enable,
            g_slot[1].u_gate_key.enable | g_slot[1].u_gate_key.test_enable,
            g_slot[0].u_gate_key.enable | g_slot[0].u_gate_key.test_enable}),
  .load   ({12{allocate}} & oldest)
);

// A group's counts, nonzero and near flags load on a reset, an allocation,
// a flush move or a fold of any of its four slots.
bind hmu_ingress_filter hmu_gate_bank_check #(.COUNT(3), .BLOCK("g_count_group"), .GATE("u_gate_count"),
                                              .BANK("fold counts")) u_bank_count (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({g_count_group[2].u_gate_count.enable | g_count_group[2].u_gate_count.test_enable,
            g_count_group[1].u_gate_count.enable | g_count_group[1].u_gate_count.test_enable,
            g_count_group[0].u_gate_count.enable | g_count_group[0].u_gate_count.test_enable}),
  .load   ({3{~rst_n}} | {(((({12{allocate}} & oldest) | ({12{flush_move}} & flush_slot) | ({12{retire}} & update_slot)) >> 8) & 12'hF) != 12'd0,
                         (((({12{allocate}} & oldest) | ({12{flush_move}} & flush_slot) | ({12{retire}} & update_slot)) >> 4) & 12'hF) != 12'd0,
                         ((({12{allocate}} & oldest) | ({12{flush_move}} & flush_slot) | ({12{retire}} & update_slot)) & 12'hF) != 12'd0})
);

bind hmu_ingress_filter hmu_gate_bank_check #(.GATE("u_gate_victim"), .BANK("victim")) u_bank_victim (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_gate_victim.enable | u_gate_victim.test_enable),
  .load   (victim_load)
);
