# ============================================================================
# grt.tcl : global routing and repair on routed estimates
# ============================================================================

set ::clock_tree_built 1
set design_file 4_cts.odb
source [file join [file dirname [info script]] load.tcl]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Partitions route on M2 to M5 and keep M6 and above for the top.
# The top's clock nets that drive no register, the trunks and arms among
# them, keep to M6 and M7 (Murrelet-HMU Plan, section 7).
if {$is_top} {
  set top_layer    M7
  set clock_layers M6-M7
} else {
  set top_layer    M5
  set clock_layers M4-M5
}
set_routing_layers -signal M2-$top_layer -clock $clock_layers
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
# Top's clock trees
# ----------------------------------------------------------------------------
# Repair and legalization leave the trees' own buffers and nets alone: the
# incremental route below took a changed trunk net off M6 and M7 (the
# ring_clk trunk went to M4 for 94 um).
if {$is_top} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clk_htree_|ring_htree_|ring_top_leaf_|ring_top_delay_|clk_channel_delay_)} [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
      }
    }
    incr held
  }
  puts "grt: $held tree buffers held"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
# Hold margins as at the tree stage: 5 ps, and 25 ps inside the level
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin 25 -max_buffer_percent 30
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -to [all_outputs]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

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
