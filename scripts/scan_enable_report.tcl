# ============================================================================
# scan_enable_report.tcl : scan_en arrival at every scan flop
# ============================================================================

# Run with OpenSTA from the project root, with scan_en left free:
#   SDC_SCAN_FREE=1 FLAT_CORNER=slow FLAT_MODE=func sta -no_init -exit scripts/scan_enable_report.tcl
# The design is loaded as for flat timing. SCAN_EN_BUDGET (ps, default
# 1000) bounds the arrival at every SE pin.
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set budget [setting SCAN_EN_BUDGET 1000]
if {![string is double -strict $budget] || $budget <= 0} {
  fail "SCAN_EN_BUDGET must be a time in ps, not '$budget'"
}
if {$mode ne "func" || ![setting SDC_SCAN_FREE 0]} {
  fail "scan_en is held by case analysis: run in func mode with SDC_SCAN_FREE=1"
}

set port [get_ports -quiet scan_en]
if {$port eq ""} {
  fail "no scan_en port"
}
set port_pin [sta::get_port_pin $port]
if {[sta::pin_sim_logic_value $port_pin] in {0 1}} {
  fail "scan_en is held constant"
}

set levels [concat top [dict keys $copies]]

proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first ne $name && [dict exists $::copies $first]} {
    return $first
  }
  return top
}

# ============================================================================
# Scan flops
# ============================================================================
set enable_pins {}
set flops       {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  set pin [get_pins -quiet [get_full_name $cell]/SE]
  if {$pin eq ""} {
    fail "[get_full_name $cell] has no SE pin"
  }
  lappend enable_pins $pin
  dict incr flops [level_of [get_full_name $cell]]
}
if {![llength $enable_pins]} {
  fail "no scan flop in the netlist"
}

# ============================================================================
# Distribution
# ============================================================================
# The timing graph is flat, so the port's fanout is followed through the
# buffers and inverters of every level without regard to the hierarchy.
proc fanout_pins {pin} {
  set pins {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      lappend pins [[$edges next] to_pin]
    }
    $edges finish
  }
  return $pins
}

set repeaters {}
set masters   {}
set other     {}
set drivers   [list $port_pin]
while {[llength $drivers]} {
  set drivers [lassign $drivers driver]
  foreach load [fanout_pins $driver] {
    set cell [get_cells -of_objects $load]
    set library_cell [$cell liberty_cell]
    if {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
      set kind [expr {[$library_cell is_buffer] ? "buffers" : "inverters"}]
      set level [level_of [get_full_name $cell]]
      dict incr repeaters $level,$kind
      dict incr masters $level,[get_property $cell ref_name]
      lappend drivers {*}[fanout_pins $load]
    } elseif {![string match SDFH* [get_property $cell ref_name]] || ![string match */SE [get_full_name $load]]} {
      lappend other [get_full_name $load]
    }
  }
}

# ============================================================================
# Arrivals
# ============================================================================
# Each arrival is counted from the path's start at the port, which holds
# the clock latency and the outside delay, so what is left is the port
# driver and the distribution.
set path_ends [find_timing_paths -path_delay max -from $port -to $enable_pins \
  -group_path_count [expr {[llength $enable_pins] + 1}] -endpoint_path_count 1]

set arrivals {}
set worst_pin ""
set worst 0.0
set worst_stages 0
foreach path_end $path_ends {
  set points [get_property $path_end points]
  set start [lindex $points 0]
  if {[get_full_name [get_property $start pin]] ne "scan_en"} {
    fail "path to [get_full_name [get_property $path_end endpoint]] starts at [get_full_name [get_property $start pin]]"
  }
  set name [get_full_name [get_property $path_end endpoint]]
  set time [expr {[get_property [lindex $points end] arrival] - [get_property $start arrival]}]
  dict set arrivals $name $time
  if {$time > $worst || $worst_pin eq ""} {
    set worst $time
    set worst_pin $name
    set worst_stages [expr {([llength $points] - 2) / 2}]
  }
}

set reached          0
set unreached        {}
set reached_by_level {}
set level_worst      {}
foreach pin $enable_pins {
  set name [get_full_name $pin]
  if {[dict exists $arrivals $name]} {
    incr reached
    set level [level_of $name]
    set time [dict get $arrivals $name]
    dict incr reached_by_level $level
    if {![dict exists $level_worst $level] || $time > [dict get $level_worst $level]} {
      dict set level_worst $level $time
    }
  } else {
    lappend unreached $name
  }
}

# ============================================================================
# Report
# ============================================================================
puts ""
puts "scan_en distribution, corner $corner, late derate, from the scan_en port and its driver (ps)"
puts ""
puts [format "%-10s %11s %11s %8s %10s %10s  %s" level "scan flops" "SE reached" buffers inverters worst "repeater cells"]
foreach level [concat $levels all] {
  if {$level eq "all"} {
    set count [llength $enable_pins]
    set level_reached $reached
    set buffers 0
    set inverters 0
    dict for {key value} $repeaters {
      if {[string match *,buffers $key]} {
        incr buffers $value
      } else {
        incr inverters $value
      }
    }
    set time $worst
    set cells ""
  } else {
    set count [expr {[dict exists $flops $level] ? [dict get $flops $level] : 0}]
    set level_reached [expr {[dict exists $reached_by_level $level] ? [dict get $reached_by_level $level] : 0}]
    set buffers [expr {[dict exists $repeaters $level,buffers] ? [dict get $repeaters $level,buffers] : 0}]
    set inverters [expr {[dict exists $repeaters $level,inverters] ? [dict get $repeaters $level,inverters] : 0}]
    set time [expr {[dict exists $level_worst $level] ? [dict get $level_worst $level] : ""}]
    set cells {}
    dict for {key value} $masters {
      lassign [split $key ,] master_level master
      if {$master_level eq $level} {
        lappend cells [list $value [regsub {_ASAP7_75t_\w+$} $master {}]]
      }
    }
    set cells [join [lmap item [lsort -integer -decreasing -index 0 $cells] {join $item " "}] ", "]
  }
  if {$time ne ""} {
    set time [format %.1f $time]
  } else {
    set time --
  }
  puts [string trimright [format "%-10s %11d %11d %8d %10d %10s  %s" $level $count $level_reached $buffers $inverters $time $cells]]
}

puts ""
puts [format "worst arrival %.1f ps at %s, %d cells in series from the port" $worst $worst_pin $worst_stages]
if {[llength $other]} {
  puts "[llength $other] other loads on the distribution: [lrange [lsort $other] 0 9]"
}
if {[llength $unreached]} {
  puts "[llength $unreached] SE pins not reached from scan_en: [lrange [lsort $unreached] 0 9]"
}

report_checks -path_delay max -from $port -to [get_pins $worst_pin] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# ============================================================================
# Summary
# ============================================================================
set verdict PASS
if {$worst > $budget || [llength $unreached]} {
  set verdict FAIL
}
puts [format "SCAN_EN %-5s worst %.1f budget %.1f reached %d of %d at %s %s" \
  $corner $worst $budget $reached [llength $enable_pins] $worst_pin $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
