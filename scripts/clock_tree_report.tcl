# ============================================================================
# clock_tree_report.tcl : flat clock tree taps, insertion and skew
# ============================================================================

# Run with OpenSTA from the project root, one corner a session:
#   FLAT_CORNER=slow sta -no_init -exit scripts/clock_tree_report.tcl
# The design is loaded as for flat timing, in the mode of FLAT_MODE
# (default func). Limits in ps hold for clk and ring_clk alike and may be
# tightened by TREE_TAP_SPREAD, TREE_INSERTION and TREE_SKEW.
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc limit {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value] || $value < 0} {
    fail "$name must be a limit in ps, not '$value'"
  }
  return $value
}

set tap_limit       [limit TREE_TAP_SPREAD 20]
set insertion_limit [limit TREE_INSERTION 600]
set skew_limit      [limit TREE_SKEW 100]

set levels   {top u_ingress u_slice0 u_slice1 u_slice2 u_slice3}
set sram_pins {fakeregfile_128x64 {rclk wclk} fakeram_256x64 {clk}}

proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in {u_ingress u_slice0 u_slice1 u_slice2 u_slice3} && $first ne $name} {
    return $first
  }
  return top
}

# Late clock arrival, derated, from the clock's source edge. Ideal clocks
# arrive at their ideal latency, which is zero here.
proc arrival {pin} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $time
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc verdict {value limit} {
  return [expr {$value <= $limit ? "PASS" : "FAIL"}]
}

# ============================================================================
# Clock pins
# ============================================================================
# Every register clock pin of the clock, with the SRAM pins kept apart.
proc clock_pins {clock} {
  global sram_pins
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $sram_pins [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
    }
  }
  dict for {macro names} $sram_pins {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $macro"] {
      foreach name $names {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne "" && $clock in [lmap item [get_property $pin clocks] {get_full_name $item}]} {
          lappend srams $pin
        }
      }
    }
  }
  return [list $flops $srams]
}

# A tap is the partition's pin of the clock. Its arrival is taken at the
# first cell inside, where the joined parasitics put the pin's own node.
proc tap_arrival {clock instance port} {
  set net [get_nets -quiet $instance/$port]
  if {$net eq ""} {
    error "$instance/$port has no net"
  }
  set times {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} continue
    if {$clock ni [lmap item [get_property $pin clocks] {get_full_name $item}]} {
      error "$instance/$port reaches [get_full_name $pin] without clock $clock"
    }
    lappend times [arrival $pin]
  }
  if {![llength $times]} {
    error "$instance/$port reaches no cell"
  }
  return [tcl::mathfunc::min {*}$times]
}

# ============================================================================
# Measurement
# ============================================================================
proc measure {clock port} {
  global levels
  lassign [clock_pins $clock] flops srams
  if {![llength $flops]} {
    error "clock $clock reaches no flop"
  }

  set taps {}
  foreach instance [lrange $levels 1 end] {
    dict set taps $instance [tap_arrival $clock $instance $port]
  }

  set by_level {}
  set flop_times {}
  foreach pin $flops {
    set time [arrival $pin]
    lappend flop_times $time
    dict lappend by_level [level_of [get_full_name $pin]] $time
  }
  set sram_times {}
  set sram_names {}
  foreach pin $srams {
    lappend sram_times [arrival $pin]
    lappend sram_names [get_full_name $pin]
  }
  return [list $taps $by_level $flop_times $sram_times $sram_names]
}

proc report_clock {clock port} {
  global levels
  lassign [measure $clock $port] taps by_level flop_times sram_times sram_names

  puts ""
  puts "Clock $clock: [llength $flop_times] flop and [llength $sram_times] SRAM clock pins"
  puts ""
  puts [format "%-20s %10s" "tap" "arrival"]
  dict for {instance time} $taps {
    puts [format "%-20s %10.1f" $instance/$port $time]
  }
  lassign [statistics [dict values $taps]] tap_min tap_mean tap_max
  set spread [expr {$tap_max - $tap_min}]

  puts ""
  puts [format "%-12s %7s %10s %10s %10s" "level" "flops" "min" "mean" "max"]
  foreach level $levels {
    if {![dict exists $by_level $level]} continue
    set times [dict get $by_level $level]
    puts [format "%-12s %7d %10.1f %10.1f %10.1f" $level [llength $times] {*}[statistics $times]]
  }
  lassign [statistics $flop_times] flop_min flop_mean flop_max
  puts [format "%-12s %7d %10.1f %10.1f %10.1f" all [llength $flop_times] $flop_min $flop_mean $flop_max]

  set insertion $flop_max
  if {[llength $sram_times]} {
    puts ""
    puts "SRAM clock pins against the mean flop arrival"
    puts [format "%-56s %10s %10s" "pin" "arrival" "offset"]
    foreach name $sram_names time $sram_times {
      puts [format "%-56s %10.1f %10.1f" $name $time [expr {$time - $flop_mean}]]
    }
    lassign [statistics $sram_times] sram_min sram_mean sram_max
    puts [format "%-56s %10.1f %10.1f" "min" $sram_min [expr {$sram_min - $flop_mean}]]
    puts [format "%-56s %10.1f %10.1f" "mean" $sram_mean [expr {$sram_mean - $flop_mean}]]
    puts [format "%-56s %10.1f %10.1f" "max" $sram_max [expr {$sram_max - $flop_mean}]]
    set insertion [expr {max($flop_max, $sram_max)}]
  }
  return [list $spread $insertion [expr {$flop_max - $flop_min}]]
}

# ============================================================================
# Verdicts
# ============================================================================
proc judge {clock spread insertion skew} {
  global tap_limit insertion_limit skew_limit
  puts ""
  puts [format "%-28s %10s %10s %8s" "$clock figure (ps)" "value" "limit" "verdict"]
  set result PASS
  foreach {label value limit} [list "tap arrival spread" $spread $tap_limit \
                                    "insertion delay, late" $insertion $insertion_limit \
                                    "flop skew" $skew $skew_limit] {
    set check [verdict $value $limit]
    if {$check ne "PASS"} {
      set result FAIL
    }
    if {!$::clock_tree_built} {
      set check ideal
    }
    puts [format "%-28s %10.1f %10.1f %8s" $label $value $limit $check]
  }
  return $result
}

# ============================================================================
# Report
# ============================================================================
puts "clock tree: corner $corner, mode $mode"
if {!$::clock_tree_built} {
  puts "NOTE: clocks are ideal, so every arrival is zero and nothing is judged"
}

# A clock that can't be measured is reported as such and fails, and the
# other clock is still measured and judged.
set figures {}
set problems {}
foreach clock {ring_clk clk} {
  if {[catch {report_clock $clock $clock} result]} {
    puts ""
    puts "Clock $clock: NOT MEASURED, $result"
    dict set problems $clock $result
  } else {
    dict set figures $clock $result
  }
}

set results {}
foreach clock {clk ring_clk} {
  if {[dict exists $problems $clock]} {
    puts ""
    puts [format "%-28s %s" "$clock figure (ps)" "not measured"]
    dict set results $clock FAIL
  } else {
    dict set results $clock [judge $clock {*}[dict get $figures $clock]]
  }
}

if {!$::clock_tree_built && !$develop} {
  fail "ideal clocks can't be judged"
}

# ============================================================================
# Summary
# ============================================================================
puts ""
set overall PASS
dict for {clock result} $results {
  if {$result ne "PASS"} {
    set overall FAIL
  } elseif {!$::clock_tree_built} {
    set result IDEAL
  }
  if {[dict exists $problems $clock]} {
    puts [format "TREE %-5s %-8s not measured: %s %s" $corner $clock [dict get $problems $clock] $result]
  } else {
    puts [format "TREE %-5s %-8s spread %6.1f insertion %6.1f skew %6.1f %s" $corner $clock {*}[dict get $figures $clock] $result]
  }
}
if {$overall eq "PASS" && !$::clock_tree_built} {
  set overall IDEAL
}
puts [format "TREE %-5s %-8s %s" $corner overall $overall]
if {$overall eq "FAIL"} {
  exit 1
}
