# ============================================================================
# hmu_slice_func.sdc : count slice constraints, functional mode
# ============================================================================

# Units are ps and fF.
# SDC_SCAN_FREE=1 (layout flow) leaves scan_en free, so shift paths get hold
# repair. SDC_NO_DRIVER=1 (abstract views) drops the input drivers, because
# write_timing_model would add the clock driver to every arc.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
set no_driver [expr {[info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER)}]

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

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
  # Functional mode: scan_en is held low (Murrelet-HMU Interface, section 2.1).
  set_case_analysis 0 [get_ports scan_en]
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
# Every partition port is registered on both sides, so one period is split
# between sender, channel and receiver:
#   sender 350 + channel 270 + setup uncertainty 30 + receiver 350 = 1000 ps
# Each side sees the other three as 650 ps of outside delay, and the ring
# ports take the same 65% of 8000 ps. Inputs have a minimum of -40 ps, the
# sender's 5 ps hold margin less about 45 ps of OCV on the uncommon clock
# path between partitions, which the receiving partition repairs.

# ============================================================================
# clk: update port from the ingress partition
# ============================================================================
set_input_delay  {*}$outside -max 650 [get_ports {upd_valid upd_data[*]}]
set_input_delay  {*}$outside -min -40 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$outside -max 650 [get_ports upd_credit]
set_output_delay {*}$outside -min 0   [get_ports upd_credit]

# ============================================================================
# clk: list stream, quotas and reset from the top
# ============================================================================
set_input_delay  {*}$outside -max 650 [get_ports {lst_credit quota_valid quota_data[*] rst_n}]
set_input_delay  {*}$outside -min -40 [get_ports {lst_credit quota_valid quota_data[*] rst_n}]
set_output_delay {*}$outside -max 650 [get_ports {lst_valid lst_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {lst_valid lst_data[*]}]

# ============================================================================
# clk: scan chains 0 to 2
# ============================================================================
set_input_delay  {*}$outside -max 650 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$outside -min -40 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max 650 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

if {$scan_free} {
  # Layout only. The tester changes scan_en in the middle of a shift cycle
  # (Murrelet-HMU Interface, section 2.4), so its tree is bounded from the
  # port instead of timed against clk, and has no hold check.
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_max_delay 500 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# ============================================================================
# ring_clk: register ring and slice index
# ============================================================================
# slice_id is tied at the top and reaches only the ring node, so it takes
# the ring budget.
set_input_delay  {*}$ring_outside -max 5200 [get_ports {ring_rst_n ring_in_valid ring_in_data[*] slice_id[*]}]
set_input_delay  {*}$ring_outside -min -40  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] slice_id[*]}]
set_output_delay {*}$ring_outside -max 5200 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# ============================================================================
# ring_clk: scan chain 3
# ============================================================================
# Chain 3 holds the ring_clk flops, so its ports take the ring budget.
set_input_delay  {*}$ring_outside -max 5200 [get_ports {scan_in[3]}]
set_input_delay  {*}$ring_outside -min -40  [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max 5200 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[3]}]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================
# The clocks are asynchronous and every crossing passes the ring node's
# toggle handshake, so each path is bounded to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bounded like the opposite direction, for the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check across asynchronous clocks: the capture edge has no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check across asynchronous clocks, as in the opposite direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
