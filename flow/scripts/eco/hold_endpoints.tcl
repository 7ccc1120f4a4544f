# ============================================================================
# hold_endpoints.tcl : hold and slew faults of the routed database, for eco.tcl
# ============================================================================

# Run by eco.tcl in a session of its own, because extraction changes the
# database: after it, incremental detailed routing in the same session left
# thousands of nets broken. Writes HOLD_LIST: one endpoint a line, its worst
# hold slack over both corners (ps) and its name, for every endpoint under
# HOLD_MARGIN ps that is not a port; SLEW_LIST: the driver pin of each net
# that has a slew over SLEW_LIMIT ps or a load over its capacitance limit at
# either corner, and of each buffer or inverter on a path that fails setup,
# one a line; and SUMMARY_FILE: the worst figures of the
# database, one name and value a line. ECO_DESIGN names the database.

set ::clock_tree_built 1
set design_file $::env(ECO_DESIGN)
source [file join [file dirname [info script]] .. load.tcl]

set margin $::env(HOLD_MARGIN)
set output $::env(HOLD_LIST)
set slew_limit  $::env(SLEW_LIMIT)
set slew_output $::env(SLEW_LIST)
set summary_output $::env(SUMMARY_FILE)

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
# Limits tightened to SLEW_LIMIT, and the drivers of the pins over it or
# over their capacitance limit
set_max_transition $slew_limit [current_design]
set drivers {}
set worst {}
foreach check {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check
  set text [sta::redirect_string_end]
  if {![regexp {\n(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+\s+\((VIOLATED|MET)\)} $text -> name limit value]} {
    error "hold_endpoints: no $check figure in the report"
  }
  dict set worst $check [list $value $limit]

  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    # An output port over a limit is charged to the driver of its net.
    # Cells' escaped names need their brackets escaped, and the bus pins of
    # a partition need them as printed.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
      set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
      if {$port eq ""} {
        set port [get_ports -quiet $name]
      }
      if {$port eq "" || [get_property $port direction] ne "output"} {
        error "hold_endpoints: $check violator $name is no pin or output port"
      }
      set pin $port
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] 1
    }
  }
}
# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The buffers and inverters on the worst path to each endpoint under 0 ps
# of setup slack take the next size up as well, hold buffers aside, since
# their delay is what hold needs. Run 026's top read +33.9 ps before its
# first pass and -0.91 ps after it, at u_reader.mig_data[51]: the port
# buffer that the pass put at mig_ready added 43 ps in front of a BUFx5
# with 64 loads at 129 ps of slew, and no later pass repaired setup.
set setup_drivers 0
foreach path [find_timing_paths -path_delay max -group_path_count 200 \
                -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]
        || [regexp {(^|/)hold(_eco_)?[0-9]+$} [get_full_name $cell]]} {
      continue
    }
    if {![dict exists $drivers [get_full_name $pin]]} {
      dict set drivers [get_full_name $pin] 1
      incr setup_drivers
      puts [format "setup: %s on the path to %s (%.2f ps)" [get_full_name $pin] \
              [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
puts "setup: $setup_drivers buffers and inverters on paths under 0 ps of setup slack"

set channel [open $slew_output w]
foreach name [dict keys $drivers] {
  puts $channel $name
}
close $channel
puts "slew: [dict size $drivers] drivers over $slew_limit ps or their capacitance limit written to $slew_output"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Worst setup and hold slack over both corners, every endpoint
set channel [open $summary_output w]
lassign [dict get $worst max_slew] slew
lassign [dict get $worst max_capacitance] load limit
puts $channel [format "worst_slew %.1f" $slew]
puts $channel [format "worst_cap_ratio %.3f" [expr {$load / $limit}]]
foreach {name delay} {setup_wns max hold_wns min} {
  sta::redirect_string_begin
  report_worst_slack -$delay -digits 2
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $delay (\\S+)" $text -> slack]} {
    error "hold_endpoints: no worst $delay slack in the report"
  }
  puts $channel "$name $slack"
}
close $channel
puts "summary: written to $summary_output"
