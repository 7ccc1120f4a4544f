# ============================================================================
# murrelet_hmu_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# Units are ps and fF.
# SDC_SCAN_FREE=1 (flow reports) leaves scan_en free and times it as the
# tester drives it. Held at 1 by case analysis, it stops OpenSTA from passing
# any rising clock edge through a clock gate, whose registers go untimed.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]

# ============================================================================
# Clocks
# ============================================================================
# The tester drives clk and ring_clk from one clock, in phase (Murrelet-HMU
# Interface, section 2.4), so the two are synchronous.
create_clock -name clk      -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The report SRAM has a typical view only, read at every corner. Its delays
# are scaled as the cells' are between corners, by the largest SS/TT ratio
# late (1.48) and the smallest FF/TT ratio early (0.71), each with the 5%
# OCV: 1.554 rounded up and 0.6745 rounded down. Its setup time takes the
# late factor. Its hold time keeps the typical value: an early check factor
# under 1 would relax it at both corners, which sign-off refuses, and the
# typical hold time is the larger one at the fast corner.
set_timing_derate -early -cell_delay 0.67 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.56 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_check 1.56 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Mode
# ============================================================================
if {!$scan_free} {
  # Shift mode: scan_en is held high, so every scan flop takes scan_in data.
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Boundary
# ============================================================================
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# The partitions' timing views carry no slew limit on their inputs, so the
# cells' 320 ps is set on the whole design. Without it repair left about 50
# partition input pins over 300 ps at the top (upd_data pins at 668 ps),
# which no report showed.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Port budgets
# The ports keep the outside delays of functional mode. The 5,000 ps period
# widens the inside share of clk from 520 to 4,520 ps, but it is shorter than
# ring_clk's 8,000 ps, so the inside share of ring_clk falls from 4,770 to
# 1,770 ps.

# ============================================================================
# clk: head ports
# ============================================================================
set_input_delay  {*}$outside -max 450 [get_ports {head*_valid head*_rec[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {head*_valid head*_rec[*]}]
set_output_delay {*}$outside -max 450 [get_ports {head*_credit head*_active}]
set_output_delay {*}$outside -min 0   [get_ports {head*_credit head*_active}]

# ============================================================================
# clk: migration port
# ============================================================================
set_input_delay  {*}$outside -max 550 [get_ports mig_ready]
set_input_delay  {*}$outside -min 0   [get_ports mig_ready]
set_output_delay {*}$outside -max 550 [get_ports {mig_valid mig_data[*] mig_last mig_active}]
set_output_delay {*}$outside -min 0   [get_ports {mig_valid mig_data[*] mig_last mig_active}]

# ============================================================================
# clk: scan
# ============================================================================
# Top pins 0 to 3 carry the top's own chains, 4 to 11 the ingress's and
# 12+4s to 15+4s those of slice s. All but the last chain of each level hold
# its clk flops.
set clk_scan_in   [get_ports {scan_in[0]  scan_in[1]  scan_in[2]
                              scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]  scan_in[10]
                              scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18]
                              scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26]}]
set clk_scan_out  [get_ports {scan_out[0]  scan_out[1]  scan_out[2]
                              scan_out[4]  scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]  scan_out[10]
                              scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18]
                              scan_out[20] scan_out[21] scan_out[22] scan_out[24] scan_out[25] scan_out[26]}]

set_input_delay  {*}$outside -max 450 $clk_scan_in
set_input_delay  {*}$outside -min 0   $clk_scan_in
set_output_delay {*}$outside -max 450 $clk_scan_out
set_output_delay {*}$outside -min 0   $clk_scan_out

if {$scan_free} {
  # Flow reports only. scan_en changes 2,000 to 2,500 ps after a rising edge
  # of clk at the clk pin (Murrelet-HMU Interface, section 2.4), and every
  # scan flop and clock gate of either clock takes it on the next edge.
  set_input_delay -clock clk -max 2500 [get_ports scan_en]
  set_input_delay -clock clk -min 2000 [get_ports scan_en]
}

# ============================================================================
# ring_clk: register ring
# ============================================================================
set_input_delay  {*}$ring_outside -max 3200 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 3200 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# ============================================================================
# ring_clk: scan
# ============================================================================
# The last chain of each level holds its ring_clk flops and takes the ring
# budget. These are top pins 3, 11, 15, 19, 23 and 27.
set ring_scan_in  [get_ports {scan_in[3]  scan_in[11]  scan_in[15]  scan_in[19]  scan_in[23]  scan_in[27]}]
set ring_scan_out [get_ports {scan_out[3] scan_out[11] scan_out[15] scan_out[19] scan_out[23] scan_out[27]}]

set_input_delay  {*}$ring_outside -max 3200 $ring_scan_in
set_input_delay  {*}$ring_outside -min 0    $ring_scan_in
set_output_delay {*}$ring_outside -max 3200 $ring_scan_out
set_output_delay {*}$ring_outside -min 0    $ring_scan_out

# ============================================================================
# Asynchronous resets
# ============================================================================
# The input delays only give the pins a clock. The bounds below replace
# any budget.
set_input_delay {*}$outside      0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n is asserted asynchronously and reaches only its reset synchronizer,
# so its path is bounded instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# No removal check at the pin: the synchronizer releases the reset on clk.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asserted asynchronously and reaches only its reset
# synchronizer, so its path is bounded instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No removal check at the pin: the synchronizer releases the reset on ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# Crossings between clk and ring_clk registers
# ============================================================================
# Every path between the registers of the two clocks passes a ring node's
# toggle handshake, whose synchronizer takes either value of an input that
# changes at its edge. So each path keeps the functional bound of one clk
# period and has no hold check, although the clocks are in phase. Ports are
# left out, so that scan_en is timed against the edges of both clocks.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
# Bounded like the opposite direction, for the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
# No hold check: the synchronizer takes either value (handshake above).
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
# No hold check, as in the opposite direction.
set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
