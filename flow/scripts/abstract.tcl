# ============================================================================
# abstract.tcl : LEF and timing view of a routed partition
# ============================================================================

# One corner a session (CORNER slow, typical or fast): with both loaded, the
# fast view takes the slow clock-to-output. The SDC drops its input drivers,
# or write_timing_model counts the clock driver into every arc. The views are
# functional, with scan_en held low, so the enable tree brings no arcs.
set corner  $::env(CORNER)
set corners [list $corner]
set ::env(SDC_NO_DRIVER) 1
set ::env(SDC_SCAN_FREE) 0

set ::clock_tree_built 1
set design_file 6_final.odb
source [file join [file dirname [info script]] load.tcl]

set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# The model carries no source latency; the top supplies its own.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib
write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
