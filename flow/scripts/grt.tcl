# ============================================================================
# grt.tcl : global routing and repair on routed estimates
# ============================================================================

set ::clock_tree_built 1
set design_file 4_cts.odb
source [file join [file dirname [info script]] load.tcl]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# scan_en is held by case analysis in both sign-off modes (see place.tcl).
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Partitions route on M2 to M5 and keep M6 and above for the top.
if {$is_top} {
  set top_layer M7
} else {
  set top_layer M5
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

puts "\n==== before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

global_connect
estimate_parasitics -global_routing
write_db $build_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] report timing.tcl]
report_stage_timing
