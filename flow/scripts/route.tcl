# ============================================================================
# route.tcl : detailed routing
# ============================================================================

set ::clock_tree_built 1
set design_file 5_1_grt.odb
source [file join [file dirname [info script]] load.tcl]

if {![grt::have_routes]} {
  error "route: $design_input holds no global route"
}

# The top's clock nets that drive no register, the trunks and arms among
# them, keep to M6 and M7 (Murrelet-HMU Plan, section 7).
if {$is_top} {
  set top_layer    M7
  set clock_layers M6-M7
} else {
  set top_layer    M5
  set clock_layers M4-M5
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-$top_layer -clock $clock_layers
detailed_route \
  -output_drc           $build_dir/route_drc.rpt \
  -output_maze          $build_dir/route_maze.log \
  -droute_end_iter      64 \
  -drc_report_iter_step 10 \
  -verbose 1

global_connect
write_db $build_dir/5_2_route.odb
