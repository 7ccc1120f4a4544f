# ============================================================================
# abstract.tcl : LEF and timing view of the routed top
# ============================================================================

# One corner a session, as for the partitions: with several loaded, the fast
# view takes the slow clock-to-output. SDC_FILE must name the functional SDC
# without set_driving_cell, which write_timing_model would count into every
# arc; flow/handoff.mk writes that copy.
if {![info exists ::env(SDC_FILE)]} {
  error "SDC_FILE must name the functional SDC without its input drivers"
}
set corner  $::env(CORNER)
set corners [list $corner]

# Functional view: scan_en is held low, so the enable tree brings no arcs.
set ::env(SDC_SCAN_FREE) 0

set ::clock_tree_built 1
set design_file 6_final.odb
source [file join [file dirname [info script]] ../scripts/load.tcl]

set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# The model carries no source latency; the chip supplies its own.
set_clock_latency -source 0 [all_clocks]

# No report may time the design between read_spef and write_timing_model:
# after one, the top's clock-to-output arcs came out 27 to 76 ps too long at
# the slow corner, against the block timed without derates.
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib

# flow/handoff/supply_pins.py turns this into the top's LEF.
write_abstract_lef -bloat_occupied_layers $abstract_dir/${level}_raw.lef
