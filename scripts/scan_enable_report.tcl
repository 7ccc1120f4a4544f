# ============================================================================
# scan_enable_report.tcl : scan_en arrival at scan flops and clock gates
# ============================================================================

# Run with OpenSTA from the project root, with scan_en timed as the tester
# drives it in shift:
#   SDC_SCAN_FREE=1 FLAT_CORNER=slow FLAT_MODE=shift sta -no_init -exit scripts/scan_enable_report.tcl
# The design is loaded as for flat timing. SCAN_EN_BUDGET (ps, default
# 1000) bounds the arrival at every enable pin from the port, and
# SCAN_EN_SHARE (ps, default 500) each share of it: the top's, from its port
# to the driver at each partition's pin, and each partition's, from there to
# its own enable pins.
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set budget [setting SCAN_EN_BUDGET 1000]
set share  [setting SCAN_EN_SHARE 500]
foreach {name value} [list SCAN_EN_BUDGET $budget SCAN_EN_SHARE $share] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "$name must be a time in ps, not '$value'"
  }
}
if {$mode ne "shift" || ![setting SDC_SCAN_FREE 0]} {
  fail "scan_en is held by case analysis: run in shift mode with SDC_SCAN_FREE=1"
}

set port [get_ports -quiet scan_en]
if {$port eq ""} {
  fail "no scan_en port"
}
set port_pin [sta::get_port_pin $port]
if {[sta::pin_sim_logic_value $port_pin] in {0 1}} {
  fail "scan_en is held constant"
}
foreach clock {clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock"
  }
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
# Enable pins
# ============================================================================
# The SE pins of the scan flops and the test-enable (SE) pins of the clock
# gates, which scan_en holds open in shift.
set enable_pins {}
set flops       {}
set gates       {}
foreach {pattern kind} {SDFH* flops ICG* gates} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin eq ""} {
      fail "[get_full_name $cell] has no SE pin"
    }
    lappend enable_pins $pin
    dict incr $kind [level_of [get_full_name $cell]]
    dict set enable_kind [get_full_name $pin] $kind
  }
}
if {![dict size $flops]} {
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
    } elseif {![dict exists $enable_kind [get_full_name $load]]} {
      lappend other [get_full_name $load]
    }
  }
}

# ============================================================================
# Arrivals and shares
# ============================================================================
# Each arrival is counted from the path's start at the port, which holds
# the tester's change, so what is left is the port driver and the
# distribution. A partition's share starts at the output of the top's
# driver at its pin, so the wire on both sides of the pin counts against
# the partition.
set path_ends [find_timing_paths -path_delay max -from $port -to $enable_pins \
  -group_path_count [expr {[llength $enable_pins] + 1}] -endpoint_path_count 1]

set arrivals     {}
set worst_pin    ""
set worst        0.0
set worst_stages 0
set top_share    {}
set part_share   {}
set classes      {}
foreach path_end $path_ends {
  set points [get_property $path_end points]
  set start [lindex $points 0]
  if {[get_full_name [get_property $start pin]] ne "scan_en"} {
    fail "path to [get_full_name [get_property $path_end endpoint]] starts at [get_full_name [get_property $start pin]]"
  }
  set name [get_full_name [get_property $path_end endpoint]]
  set start_time [get_property $start arrival]
  set time [expr {[get_property [lindex $points end] arrival] - $start_time}]
  dict set arrivals $name $time
  if {$time > $worst || $worst_pin eq ""} {
    set worst $time
    set worst_pin $name
    set worst_stages [expr {([llength $points] - 2) / 2}]
  }

  set level [level_of $name]
  if {$level ne "top"} {
    set entry ""
    foreach point $points {
      if {[level_of [get_full_name [get_property $point pin]]] eq $level} break
      set entry $point
    }
    set outside [expr {[get_property $entry arrival] - $start_time}]
    set inside  [expr {$time - $outside}]
    foreach {table value} [list top_share $outside part_share $inside] {
      if {![dict exists [set $table] $level] || $value > [dict get [set $table] $level]} {
        dict set $table $level $value
      }
    }
  }

  set class "[get_name [get_property $path_end endpoint_clock]] [dict get $enable_kind $name]"
  set slack [get_property $path_end slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $time $slack]
  }
  lassign [dict get $classes $class] count class_worst class_slack
  dict set classes $class [list [incr count] [expr {max($class_worst, $time)}] [expr {min($class_slack, $slack)}]]
}

# scan_en must also hold until the edge before the change has been taken.
set hold_slack ""
foreach path_end [find_timing_paths -path_delay min -from $port -to $enable_pins -group_path_count 1] {
  set slack [get_property $path_end slack]
  if {$hold_slack eq "" || $slack < $hold_slack} {
    set hold_slack $slack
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
proc value_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc ps {value} {
  return [expr {$value eq "" ? "--" : [format %.1f $value]}]
}

puts ""
puts "scan_en distribution, corner $corner, late derate, from the scan_en port and its driver (ps)"
puts ""
puts [format "%-10s %10s %10s %8s %8s %10s %8s %8s %8s  %s" level "scan flops" "gates" reached buffers inverters \
  worst "to pin" share "repeater cells"]
foreach level [concat $levels all] {
  if {$level eq "all"} {
    set flop_count [llength [dict keys [dict filter $enable_kind value flops]]]
    set gate_count [llength [dict keys [dict filter $enable_kind value gates]]]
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
    set to_pin ""
    set inside ""
    set cells ""
  } else {
    set flop_count    [value_of $flops $level]
    set gate_count    [value_of $gates $level]
    set level_reached [value_of $reached_by_level $level]
    set buffers       [value_of $repeaters $level,buffers]
    set inverters     [value_of $repeaters $level,inverters]
    set time   [expr {[dict exists $level_worst $level] ? [dict get $level_worst $level] : ""}]
    set to_pin [expr {[dict exists $top_share $level] ? [dict get $top_share $level] : ""}]
    set inside [expr {[dict exists $part_share $level] ? [dict get $part_share $level] : ""}]
    set cells {}
    dict for {key value} $masters {
      lassign [split $key ,] master_level master
      if {$master_level eq $level} {
        lappend cells [list $value [regsub {_ASAP7_75t_\w+$} $master {}]]
      }
    }
    set cells [join [lmap item [lsort -integer -decreasing -index 0 $cells] {join $item " "}] ", "]
  }
  puts [string trimright [format "%-10s %10d %10d %8d %8d %10d %8s %8s %8s  %s" $level $flop_count $gate_count \
    $level_reached $buffers $inverters [ps $time] [ps $to_pin] [ps $inside] $cells]]
}
puts ""
puts "\"to pin\" is the top's share up to its driver at the partition's pin, \"share\" the partition's own."

puts ""
puts "Enable pins by capture clock, with scan_en changing at the latest time after clk (ps)"
puts ""
puts [format "%-10s %-7s %8s %10s %12s" clock kind timed worst "setup slack"]
foreach clock {clk ring_clk} {
  foreach kind {flops gates} {
    set class "$clock $kind"
    if {[dict exists $classes $class]} {
      lassign [dict get $classes $class] class_reached class_worst class_slack
      puts [format "%-10s %-7s %8d %10.1f %12.1f" $clock $kind $class_reached $class_worst $class_slack]
    } else {
      puts [format "%-10s %-7s %8d %10s %12s" $clock $kind 0 -- --]
    }
  }
}

puts ""
puts [format "worst arrival %.1f ps at %s, %d cells in series from the port" $worst $worst_pin $worst_stages]
puts "worst hold slack from scan_en [ps $hold_slack] ps"
if {[llength $other]} {
  puts "[llength $other] other loads on the distribution: [lrange [lsort $other] 0 9]"
}
if {[llength $unreached]} {
  puts "[llength $unreached] enable pins not timed from scan_en: [lrange [lsort $unreached] 0 9]"
}

report_checks -path_delay max -from $port -to [get_pins $worst_pin] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# ============================================================================
# Summary
# ============================================================================
set failed {}
if {$worst > $budget} {
  lappend failed "arrival over $budget ps"
}
dict for {level value} $top_share {
  if {$value > $share} {
    lappend failed "top's share to $level [ps $value] ps"
  }
}
dict for {level value} $part_share {
  if {$value > $share} {
    lappend failed "$level share [ps $value] ps"
  }
}
foreach level [dict keys $copies] {
  if {![dict exists $part_share $level]} {
    lappend failed "no path into $level"
  }
}
dict for {class values} $classes {
  if {[lindex $values 2] < 0} {
    lappend failed "$class setup slack [ps [lindex $values 2]] ps"
  }
}
if {![dict exists $classes "ring_clk flops"]} {
  lappend failed "no ring_clk scan flop timed"
}
if {$hold_slack eq "" || $hold_slack < 0} {
  lappend failed "hold slack [ps $hold_slack] ps"
}
if {[llength $other]} {
  lappend failed "[llength $other] other loads"
}
if {[llength $unreached]} {
  lappend failed "[llength $unreached] enable pins not timed"
}

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set worst_share [expr {[dict size $part_share] ? [tcl::mathfunc::max {*}[dict values $part_share]] : 0}]
puts [format "SCAN_EN %-5s worst %.1f budget %.1f share %.1f of %.1f reached %d of %d at %s %s%s" \
  $corner $worst $budget $worst_share $share $reached [llength $enable_pins] $worst_pin $verdict \
  [expr {[llength $failed] ? ": [join $failed {, }]" : ""}]]
if {$verdict ne "PASS"} {
  exit 1
}
