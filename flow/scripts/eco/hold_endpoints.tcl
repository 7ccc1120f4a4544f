# ============================================================================
# hold_endpoints.tcl : hold and slew faults of the routed database, for eco.tcl
# ============================================================================

# Run by eco.tcl in a session of its own, because extraction changes the
# database: after it, incremental detailed routing in the same session left
# thousands of nets broken. Writes HOLD_LIST: one endpoint a line, its worst
# hold slack over both corners (ps) and its name, for every endpoint under
# HOLD_MARGIN ps that is not a port; and SLEW_LIST: the driver pin of each
# net that has a slew over SLEW_LIMIT ps at either corner, one a line.

set ::clock_tree_built 1
set design_file 5_2_route.odb
source [file join [file dirname [info script]] .. load.tcl]

set margin $::env(HOLD_MARGIN)
set output $::env(HOLD_LIST)
set slew_limit  $::env(SLEW_LIMIT)
set slew_output $::env(SLEW_LIST)

# Extracted as the finish stage does, and read back so that both corners
# take the routed parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
set_propagated_clock [all_clocks]

set lines {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    puts "hold: [get_full_name $pin] is a port and is left to the port budget"
    continue
  }
  lappend lines [format "%.2f %s" [get_property $path slack] [get_full_name $pin]]
}

set channel [open $output w]
puts -nonewline $channel [join $lines "\n"]
if {[llength $lines]} {
  puts $channel ""
}
close $channel
puts "hold: [llength $lines] endpoints under $margin ps written to $output"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Limits tightened to SLEW_LIMIT, and the drivers of the pins over it
set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name $driver] 1
  }
}
set channel [open $slew_output w]
foreach name [dict keys $drivers] {
  puts $channel $name
}
close $channel
puts "slew: [dict size $drivers] drivers over $slew_limit ps written to $slew_output"
