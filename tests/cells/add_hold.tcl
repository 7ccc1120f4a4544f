# ============================================================================
# add_hold.tcl : placed level with excess hold buffers
# ============================================================================

# LEVEL names the level and BUILD_DIR a folder holding a copy of its
# 3_place.odb; the result is written there as hold.odb.
set design_file 3_place.odb
source [file join [file dirname [info script]] ../../flow/scripts/load.tcl]

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
estimate_parasitics -placement

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}

# A margin far beyond the flow's draws buffers on most flop inputs, well
# past the limit on their area.
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 60}]
repair_timing -hold -hold_margin $margin -max_buffer_percent 50 -max_iterations 10

# New instances by name
set added 0
set named 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
    if {[regexp {^hold[0-9]+$} $name]} {
      incr named
    }
  }
}
puts "hold repair added $added instances, $named named hold<n>"

write_db $build_dir/hold.odb
