# ============================================================================
# port_repeaters.tcl : repeaters on long partition-to-port nets of the top
# ============================================================================

# Sourced by place.tcl at the top, after global placement and before
# repair. A partition pin that drives an output port far away leaves the
# whole wire to the partition's own small driver, and a repeater at the pin
# does not help because the wire after it still sets the slew. Each such net
# is cut into spans of at most repeater_span um (Manhattan, pin to port) by
# repeaters spaced evenly on the line from pin to port. A point that falls
# on a macro moves out past its halo, and detailed placement legalizes the
# cells later with the rest.

set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set repeater_span   100.0
set repeater_clear  1.6
set dbu             [$block getDefUnits]

proc box_centre {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# A point on a macro moves out past one of its four edges, to the place
# that keeps the longer of its two spans (from the previous point and to
# the next) shortest. Macros are given as {x0 y0 x1 y1} in um.
proc clear_of_macros {x y from to macros clearance} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      set x0 [expr {$x0 - $clearance}]
      set y0 [expr {$y0 - $clearance}]
      set x1 [expr {$x1 + $clearance}]
      set y1 [expr {$y1 + $clearance}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set options {}
      foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $point px py
        set span [expr {max(abs($px - [lindex $from 0]) + abs($py - [lindex $from 1]),
                            abs($px - [lindex $to 0]) + abs($py - [lindex $to 1]))}]
        lappend options [list $span $px $py]
      }
      lassign [lindex [lsort -real -index 0 $options] 0] -> x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Macros and core
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                         [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu + 1.0}]
set core_y0 [expr {double([$core yMin]) / $dbu + 1.0}]
set core_x1 [expr {double([$core xMax]) / $dbu - 2.0}]
set core_y1 [expr {double([$core yMax]) / $dbu - 2.0}]

# ----------------------------------------------------------------------------
# Far ports
# ----------------------------------------------------------------------------
set repeater_index 0
set repeater_nets  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [box_centre [$driver getBBox]] pin_x pin_y
  lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] port_x port_y
  set length [expr {abs($port_x - $pin_x) + abs($port_y - $pin_y)}]
  if {$length <= $repeater_span} {
    continue
  }
  set count [expr {int(ceil($length / $repeater_span)) - 1}]

  # The driver and any other loads move to a new net ahead of the first
  # repeater, so that the port keeps its own net and name.
  set upstream [odb::dbNet_create $block port_repeater_${repeater_index}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $upstream
  }
  set places {}
  set previous [list $pin_x $pin_y]
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    set x [expr {$pin_x + ($port_x - $pin_x) * $fraction}]
    set y [expr {$pin_y + ($port_y - $pin_y) * $fraction}]
    set next_x [expr {$pin_x + ($port_x - $pin_x) * ($i + 1) / ($count + 1)}]
    set next_y [expr {$pin_y + ($port_y - $pin_y) * ($i + 1) / ($count + 1)}]
    lassign [clear_of_macros $x $y $previous [list $next_x $next_y] $macros $repeater_clear] x y
    set x [expr {min(max($x, $core_x0), $core_x1)}]
    set y [expr {min(max($y, $core_y0), $core_y1)}]

    set name port_repeater_$repeater_index
    set repeater [odb::dbInst_create $block $repeater_master $name]
    [$repeater findITerm A] connect $upstream
    if {$i < $count} {
      set upstream [odb::dbNet_create $block port_repeater_[expr {$repeater_index + 1}]_net]
      [$repeater findITerm Y] connect $upstream
    } else {
      [$repeater findITerm Y] connect $net
    }
    set width  [[$repeater getMaster] getWidth]
    set height [[$repeater getMaster] getHeight]
    $repeater setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
    $repeater setPlacementStatus PLACED
    lappend places [format "(%.1f, %.1f)" $x $y]
    set previous [list $x $y]
    incr repeater_index
  }
  puts [format "port_repeaters: %-14s from %-24s %6.1f um, %d at %s" [$bterm getName] \
    "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $length $count [join $places {, }]]
  incr repeater_nets
}
puts "port_repeaters: $repeater_index repeaters on $repeater_nets nets over $repeater_span um"
