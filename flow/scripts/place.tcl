# ============================================================================
# place.tcl : global placement, repair and detailed placement
# ============================================================================

set design_file 2_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# The platform's list less SDF*, so the scan flops can be sized; DFFHQx4 has
# no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Placement density per level, a few points over the floorplan's utilization
set density [dict get {hmu_slice 0.64 hmu_ingress 0.62 murrelet_hmu 0.60} $level]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Ordered by the flops' places, and stitched ahead of the first database, so
# that the gate and the early checks see the chains.
source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_enable.tcl]

# ----------------------------------------------------------------------------
# Repeaters to far ports, top only
# ----------------------------------------------------------------------------
# Put in ahead of repair and routing, so that both see them.
if {$is_top} {
  source [file join [file dirname [info script]] port_repeaters.tcl]
}

# Timing-driven placement adds buffers, whose supply pins the grid's rules
# must join before the database is written. Joining them after the
# parasitics estimate leaves the estimate inconsistent (EST-0104).
global_connect
estimate_parasitics -placement
write_db $build_dir/3_1_gpl.odb

# Continuous integration stops here.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "gpl"} {
  exit
}

# ----------------------------------------------------------------------------
# Repair, both corners
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# Repair may put a long-wire buffer over a partition, 30 um or more from
# the nearest row (the top's scan_in[9] over u_slice0), beyond the
# legalizer's default reach of 27 um.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build_dir/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] report timing.tcl]
report_stage_timing -hold_tns 0 -hold_paths 3
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
