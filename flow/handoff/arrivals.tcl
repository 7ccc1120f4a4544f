# ============================================================================
# arrivals.tcl : clock arrivals at the registers of one level
# ============================================================================

# LEVEL, MODE and CORNER name the session, ARRIVALS the file it writes. One
# corner a session, because with several corners loaded the arrivals of the
# corners mix. The SDC is read as sign-off reads it, with scan_en held and
# the input drivers in place.
set corner  $::env(CORNER)
set corners [list $corner]
set mode    $::env(MODE)

set ::env(SDC_SCAN_FREE) 0
set ::env(SDC_NO_DRIVER) 0
set ::env(SDC_FILE) [file normalize [file join [file dirname [info script]] ../sdc/$::env(LEVEL)_$mode.sdc]]

set ::clock_tree_built 1
set design_file 6_final.odb
source [file join [file dirname [info script]] ../scripts/load.tcl]

# The SDC picked its reference pins before any parasitics were read, so the
# arrivals are measured again from here on.
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Mean and rising-edge arrival of each clock
# ----------------------------------------------------------------------------
# The same measure as the SDC's at_mean_arrival: the mean over the tree's
# sinks, and each register that the clock reaches uninverted as a candidate.
set out [open $::env(ARRIVALS) w]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {![dict exists $means $corner]} {
    error "$name has no propagated arrival at $corner"
  }
  puts $out [join [list mean $name $corner [sta::time_sta_ui [dict get $means $corner]] [dict size $pins]] \t]
  dict for {pin times} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    puts $out [join [list register $name $corner [get_full_name $pin] [sta::time_sta_ui [dict get $rising $name $corner]]] \t]
  }
}
close $out
