# ============================================================================
# murrelet_hmu_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# Units are ps and fF.
# Port budgets are those of functional mode, which the 5000 ps period only
# loosens.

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

# The report SRAM has a typical view only, read at every corner, so it takes 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Mode
# ============================================================================
# Shift mode: scan_en is held high, so every scan flop takes scan_in data.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Boundary
# ============================================================================
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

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
set_input_delay  {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# ring_clk: register ring
# ============================================================================
set_input_delay  {*}$ring_outside -max 3200 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 3200 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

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
# Crossings between clk and ring_clk
# ============================================================================
# The clocks stay asynchronous in shift, and functional crossings through the
# ring nodes' handshakes remain timed, so each is bounded to 1000 ps.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bounded like the opposite direction, for the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check across asynchronous clocks: the capture edge has no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check across asynchronous clocks, as in the opposite direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
