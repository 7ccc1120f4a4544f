# ============================================================================
# hmu_slice_shift.sdc : count slice constraints, scan shift mode
# ============================================================================

# Units are ps and fF.
# SDC_SCAN_FREE=1 (flow reports) leaves scan_en free and times it as the
# tester drives it. Held at 1 by case analysis, it stops OpenSTA from passing
# any rising clock edge through a clock gate, whose registers go untimed.
# SDC_NO_DRIVER=1 drops the input drivers, as for the functional views.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
set no_driver [expr {[info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER)}]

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

# The SRAM has a typical view only, read at every corner. Its delays are
# scaled as the cells' are between corners, by the largest SS/TT ratio late
# (1.48) and the smallest FF/TT ratio early (0.71), each with the 5% OCV:
# 1.554 rounded up and 0.6745 rounded down. Its setup time takes the late
# factor. Its hold time keeps the typical value: an early check factor under
# 1 would relax it at both corners, which sign-off refuses, and the typical
# hold time is the larger one at the fast corner.
set_timing_derate -early -cell_delay 0.67 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.56 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_check 1.56 [get_lib_cells */fakeregfile_128x64]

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

if {!$no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Port budgets
# Partition ports keep the functional split, 65% of the period outside
# (3250 ps of 5000).

# ============================================================================
# clk: update port from the ingress partition
# ============================================================================
set_input_delay  {*}$outside -max 3250 [get_ports {upd_valid upd_data[*]}]
set_input_delay  {*}$outside -min -40  [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$outside -max 3250 [get_ports upd_credit]
set_output_delay {*}$outside -min 0    [get_ports upd_credit]

# ============================================================================
# clk: list stream, quotas and reset from the top
# ============================================================================
set_input_delay  {*}$outside -max 3250 [get_ports {lst_credit quota_valid quota_data[*] rst_n}]
set_input_delay  {*}$outside -min -40  [get_ports {lst_credit quota_valid quota_data[*] rst_n}]
set_output_delay {*}$outside -max 3250 [get_ports {lst_valid lst_data[*]}]
set_output_delay {*}$outside -min 0    [get_ports {lst_valid lst_data[*]}]

# ============================================================================
# clk: scan chains 0 to 2
# ============================================================================
set_input_delay  {*}$outside -max 3250 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$outside -min -40  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max 3250 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

if {$scan_free} {
  # Flow reports only. scan_en changes 2,000 to 2,500 ps after a rising edge
  # of clk at the top's clk pin (Murrelet-HMU Interface, section 2.4), and the
  # top's tree takes up to 500 ps of it. Every scan flop and clock gate of
  # either clock takes it on the next edge.
  set_input_delay -clock clk -max 3000 [get_ports scan_en]
  set_input_delay -clock clk -min 2000 [get_ports scan_en]
}

# ============================================================================
# ring_clk: register ring and slice index
# ============================================================================
# slice_id is tied at the top and reaches only the ring node, so it takes
# the ring budget.
set_input_delay  {*}$ring_outside -max 3250 [get_ports {ring_rst_n ring_in_valid ring_in_data[*] slice_id[*]}]
set_input_delay  {*}$ring_outside -min -40  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] slice_id[*]}]
set_output_delay {*}$ring_outside -max 3250 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# ============================================================================
# ring_clk: scan chain 3
# ============================================================================
# Chain 3 holds the ring_clk flops, so its ports take the ring budget.
set_input_delay  {*}$ring_outside -max 3250 [get_ports {scan_in[3]}]
set_input_delay  {*}$ring_outside -min -40  [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max 3250 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[3]}]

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
