# ============================================================================
# scan_stitch.tcl : scan chains ordered by placement and stitched
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port behind a net, through buffers, inverters and clock gates
proc port_behind {net} {
  global port_of_net
  set key [$net getName]
  if {[info exists port_of_net($key)]} {
    return $port_of_net($key)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm CLK]
      if {[$input getNet] ne "NULL"} {
        set source [port_behind [$input getNet]]
      }
    } elseif {$driver ne "NULL" && [single_input [$driver getInst]]} {
      set input [input_iterm [$driver getInst]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [port_behind [$input getNet]]
      }
    }
  }
  set port_of_net($key) $source
  return $source
}

proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [port_behind $net]}]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# Flops within a few gates ahead of D
proc flops_ahead {inst depth} {
  set found {}
  set front [list [$inst findITerm D]]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {[dict exists $seen [$cell getName]]} {
        continue
      }
      dict set seen [$cell getName] 1
      if {[is_flop $cell]} {
        lappend found $cell
      } elseif {![[$cell getMaster] isBlock]} {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# A flop fed from the other clock, or from such a flop, is kept off the end
# of a chain, so that no synchronizer stage drives a scan_out pin.
proc near_crossing {inst} {
  set clock [flop_clock $inst]
  foreach flop [flops_ahead $inst 8] {
    if {[flop_clock $flop] ne $clock} {
      return 1
    }
    foreach source [flops_ahead $flop 8] {
      if {[flop_clock $source] ne [flop_clock $flop]} {
        return 1
      }
    }
  }
  return 0
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc wrap_angle {angle} {
  set pi [expr {acos(-1)}]
  while {$angle > $pi} {
    set angle [expr {$angle - 2 * $pi}]
  }
  while {$angle <= -$pi} {
    set angle [expr {$angle + 2 * $pi}]
  }
  return $angle
}

# Serpentine over bands of distance from the pins, outward or inward.
# Each entry is {inst radius angle}.
proc band_order {entries band outward} {
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [expr {int([lindex $entry 1] / $band)}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set ascending 1
  foreach key $keys {
    set sorted [lsort -real -index 2 [dict get $bands $key]]
    if {!$ascending} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 0}]
    set ascending [expr {!$ascending}]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chains and their clocks
# ----------------------------------------------------------------------------
# The level's own chains end on the scan_out buffers that the swap left open,
# and at the top the partitions drive the other scan outputs. The last own
# chain takes the ring_clk flops and the others share the clk flops.
set own_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set input [[$driver getInst] findITerm A]
  if {$input ne "NULL" && [$input getNet] eq "NULL"} {
    lappend own_chains $index
  }
}
set own_chains [lsort -integer $own_chains]
if {[llength $own_chains] < 2 || [lindex $own_chains end] != [llength $own_chains] - 1} {
  error "scan_stitch: open scan outputs {$own_chains} on $level must run from 0 and number two or more"
}

set chain_clocks [dict create]
foreach index $own_chains {
  dict set chain_clocks $index [expr {$index == [lindex $own_chains end] ? "ring_clk" : "clk"}]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set flops_of_clock [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [port_behind $enable] ne "scan_en"} {
    error "scan_stitch: [$inst getName] has SE off scan_en"
  }
  set clock [flop_clock $inst]
  if {![dict exists $flops_of_clock $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops_of_clock $clock $inst
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain leaves its scan_in pin and comes back to its scan_out pin. The
# flops of a clock are cut into sectors around the scan pins, and a chain
# runs out through one sector and back through the next, in bands of equal
# distance from the pins.
lassign [center [$block getDieArea]] die_x die_y
set chains [dict create]

foreach clock {clk ring_clk} {
  set indices [dict keys [dict filter $chain_clocks value $clock]]
  set flops   [dict get $flops_of_clock $clock]
  if {[llength $flops] < 2 * [llength $indices]} {
    error "scan_stitch: [llength $flops] $clock flops for [llength $indices] chains"
  }

  # Pins of these chains, and the direction into the die from them
  set pin_x 0.0
  set pin_y 0.0
  set pins  0
  foreach index $indices {
    foreach port [list scan_in\[$index\] scan_out\[$index\]] {
      lassign [center [[$block findBTerm $port] getBBox]] x y
      set pin_x [expr {$pin_x + $x}]
      set pin_y [expr {$pin_y + $y}]
      incr pins
    }
  }
  set pin_x  [expr {$pin_x / $pins}]
  set pin_y  [expr {$pin_y / $pins}]
  set inward [expr {atan2($die_y - $pin_y, $die_x - $pin_x)}]

  # Band width twice the mean spacing of the flops
  set entries {}
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach inst $flops {
    lassign [center [$inst getBBox]] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    set radius [expr {hypot($x - $pin_x, $y - $pin_y)}]
    set angle  [wrap_angle [expr {atan2($y - $pin_y, $x - $pin_x) - $inward}]]
    lappend entries [list $inst $radius $angle]
  }
  set band [expr {max(2.0 * sqrt(max(($x1 - $x0) * ($y1 - $y0), 1.0) / [llength $flops]), 0.5 * $dbu)}]

  # Two sectors a chain, of equal counts
  set entries [lsort -real -index 2 $entries]
  set sectors [expr {2 * [llength $indices]}]
  set count   [llength $entries]
  set number  0
  foreach index $indices {
    set first  [expr {$count * (2 * $number) / $sectors}]
    set middle [expr {$count * (2 * $number + 1) / $sectors}]
    set last   [expr {$count * (2 * $number + 2) / $sectors}]
    set order [concat \
      [band_order [lrange $entries $first [expr {$middle - 1}]] $band 1] \
      [band_order [lrange $entries $middle [expr {$last - 1}]] $band 0]]

    # Last flop clear of crossings
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![near_crossing [lindex $order $tail]]} {
        break
      }
    }
    if {$tail < 0} {
      error "scan_stitch: chain $index has no flop clear of crossings to end on"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    dict set chains $index $order
    incr number
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Only connections are made here, since the swap left each SI and each
# scan_out buffer's input open. Cells destroyed after timing-driven
# placement crash repair_design.
dict for {index order} $chains {
  set port_net [[$block findBTerm scan_in\[$index\]] getNet]
  if {$port_net eq "NULL"} {
    error "scan_stitch: scan_in\[$index\] has no net"
  }

  set previous $port_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] has SI on [[$si getNet] getName]"
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block scan_link_[$inst getId]]
    }
    set previous [$qn getNet]
  }

  set buffer [[[$block findBTerm scan_out\[$index\]] getNet] getFirstOutput]
  if {$buffer eq "NULL" || [[[$buffer getInst] findITerm A] getNet] ne "NULL"} {
    error "scan_stitch: scan_out\[$index\] has no open port buffer"
  }
  [[$buffer getInst] findITerm A] connect $previous
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
# Every SDFH inverts, so a bit leaves a chain inverted once per flop.
set file [open $build_dir/scan_chains.txt w]
puts $file "# $level scan chains, scan_in to scan_out"
puts $file "# chain clock length inversions wire_um"
set listing {}
dict for {index order} $chains {
  set wire 0.0
  lassign [center [[$block findBTerm scan_in\[$index\]] getBBox]] x y
  foreach inst [concat $order [list [$block findBTerm scan_out\[$index\]]]] {
    lassign [center [$inst getBBox]] next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  set line [format "chain %d %s %d %d %.0f" $index [dict get $chain_clocks $index] \
    [llength $order] [llength $order] [expr {$wire / $dbu}]]
  puts $file $line
  puts "scan_stitch: $line"
  set position 0
  foreach inst $order {
    lappend listing [format "%d %d %s" $index $position [$inst getName]]
    incr position
  }
}
puts $file "# chain position instance"
puts $file [join $listing "\n"]
close $file
