# ============================================================================
# hmu_slice_shift.sdc : count slice constraints, scan shift mode
# ============================================================================

# Units are ps and fF.
# SDC_NO_DRIVER=1 drops the input drivers, as for the functional views.
set no_driver [expr {[info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER)}]

# ============================================================================
# Clocks
# ============================================================================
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
# (1.48) and the smallest FF/TT ratio early (0.71), each with the 5% OCV.
set_timing_derate -early -cell_delay 0.68 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.56 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Mode
# ============================================================================
# Shift mode: scan_en is held high, so every scan flop takes scan_in data.
set_case_analysis 1 [get_ports scan_en]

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
# Crossings between clk and ring_clk
# ============================================================================
# The clocks stay asynchronous in shift, and functional crossings through the
# ring node's handshake remain timed, so each is bounded to 1000 ps.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bounded like the opposite direction, for the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check across asynchronous clocks: the capture edge has no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check across asynchronous clocks, as in the opposite direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
