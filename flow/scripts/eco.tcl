# ============================================================================
# eco.tcl : port and hold buffers on the routed database
# ============================================================================

# Every signal port must meet a buffer, an inverter or a flop, not a gate, so that the level's own
# timing and the views at the top see one known load or driver at each pin.
# Timing repair may remove a port's buffer or hang logic beside a hold
# buffer on the port's net. Hold repair after global routing leaves a few
# endpoints short once the routed wires are extracted. This stage finds
# both on the routed database, puts a buffer at each such port and in front
# of each such endpoint, legalizes, and routes the changed nets again. The
# rerouted database is extracted and judged again, since the new wires can
# take a net over the slew limit, and the stage repeats until a pass finds
# nothing to do. It fails after max_passes passes that are not clean, or
# on a fault it cannot repair. A level that needs nothing is written out
# unchanged.

set ::clock_tree_built 1
set design_file 5_2_route.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set port_buffer BUFx2_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R

# The top's clock nets that drive no register, the trunks and arms among
# them, keep to M6 and M7 (Murrelet-HMU Plan, section 7).
if {$is_top} {
  set top_layer    M7
  set clock_layers M6-M7
} else {
  set top_layer    M5
  set clock_layers M4-M5
}
set_routing_layers -signal M2-$top_layer -clock $clock_layers

# Only buffers and inverters may meet a port. scan_en is left out: it is
# held by case analysis in both modes and reaches every scan flop.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The detailed router can stop with DRT-1231 on a pin beside the new cells
# whose net was not touched (u_queue.g_entry[5].entry[30] of the slice).
# The log names the pin only after the session ends, so the nets of every
# cell within 3 um of a new or moved cell lose their wires, and the route
# runs again; a third attempt routes every signal net again on its guides.
proc route_changed_nets {changed} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set reach [expr {round(3.0 * $::dbu)}]
    set boxes {}
    foreach inst $changed {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    global_route -start_incremental
    set nets {}
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      set near [expr {$attempt == 2}]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: detailed route stopped (DRT-1231), [dict size $nets] nets routed again"
    global_route -end_incremental
  }
}

# ----------------------------------------------------------------------------
# Settings of every pass
# ----------------------------------------------------------------------------
# Endpoints under 5 ps of hold slack at the fast corner are buffered: flat
# timing reads hold inside a partition a few ps worse than the partition
# alone. Slew is held to 300 ps against the sign-off limit of 320 ps.
set max_passes   4
set hold_margin  5.0
set slew_limit   300.0
set slew_signoff 320.0
set hold_list    $build_dir/eco_hold.txt
set slew_list    $build_dir/eco_slew.txt
set summary_file $build_dir/eco_summary.txt
set judged_file  $build_dir/5_2_route.odb

set port_index     0
set hold_index     0
set repeater_index 0
set clone_index    0
source [file join [file dirname [info script]] cluster.tcl]

for {set pass 1} {1} {incr pass} {
  # --------------------------------------------------------------------------
  # Ports that meet logic
  # --------------------------------------------------------------------------
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [$bterm getName] eq "scan_en"} {
      continue
    }
    # A partition's or an SRAM's pin counts as logic: the top's ports reach
    # the partitions through a buffer of the top's own.
    set logic 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
            ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
          set logic 1
        }
        continue
      }
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![is_buffer $inst]} {
        set logic 1
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_buffer $inst]} {
        set logic 1
      }
    }
    if {$logic} {
      lappend ports $bterm
    }
  }
  puts "eco: pass $pass, [llength $ports] ports meet logic: [lmap bterm $ports {$bterm getName}]"

  # --------------------------------------------------------------------------
  # Faults on extracted parasitics
  # --------------------------------------------------------------------------
  file delete -force $hold_list $slew_list $summary_file
  exec -ignorestderr env HOLD_MARGIN=$hold_margin HOLD_LIST=$hold_list \
    SLEW_LIMIT=$slew_limit SLEW_LIST=$slew_list SUMMARY_FILE=$summary_file \
    ECO_DESIGN=[file tail $judged_file] \
    [auto_execok openroad] -exit -no_splash -threads 4 -log $build_dir/eco_hold_$pass.log \
    $root/flow/scripts/eco/hold_endpoints.tcl >@ stdout
  if {![file exists $hold_list] || ![file exists $slew_list] || ![file exists $summary_file]} {
    error "eco: the analysis of pass $pass wrote no $hold_list, $slew_list or $summary_file (see $build_dir/eco_hold_$pass.log)"
  }
  set channel [open $summary_file]
  set summary [dict create]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^(\w+) (-?[\d.]+)$} $line -> name value]} {
      error "eco: unread line in $summary_file: $line"
    }
    dict set summary $name $value
  }
  close $channel
  foreach name {worst_slew worst_cap_ratio setup_wns hold_wns} {
    if {![dict exists $summary $name]} {
      error "eco: no $name in $summary_file"
    }
  }
  set channel [open $hold_list]
  set hold_pins {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(\S+)\s+(.+)$} $line -> slack name]} {
      error "eco: unread line in $hold_list: $line"
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "eco: hold endpoint $name not found"
    }
    lappend hold_pins [list $pin $slack]
  }
  close $channel
  # Buffers, inverters and scan flops driving a net over the slew limit take
  # the next size up. The top's first pass found an SDFHx1 at 333.8 ps and a
  # BUFx4f of the scan_en tree that the lists of run 024 did not hold. A
  # partition's pin is sized inside the partition, so at the top a net that
  # it drives over the limit gets a repeater at that pin instead.
  set upsize {
    BUF  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    SDFH {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
  }
  set repeater_buffer BUFx4_ASAP7_75t_R
  set channel [open $slew_list]
  set slew_swaps {}
  set slew_repeaters {}
  set slew_kept {}
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "eco: slew driver pin $name not found"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {$iterm eq "NULL"} {
        error "eco: no pin of [$inst getName] for slew driver $name"
      }
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        puts "eco: slew net [$net getName] of [$inst getName] is a [$net getSigType] net or do-not-touch and is left as it is"
        dict set slew_kept $name 1
        continue
      }
      lappend slew_repeaters [list $inst $iterm]
      continue
    }
    if {![regexp {^((BUF|INV|SDFH)x[0-9]+f?)_(ASAP7_75t_\w+)$} $master -> size family flavour]} {
      puts "eco: slew driver [$inst getName] is a $master and is left as it is"
      dict set slew_kept $name 1
      continue
    }
    set sizes [dict get $upsize $family]
    set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
    if {$next eq "" || [lsearch $sizes $size] < 0} {
      puts "eco: slew driver [$inst getName] is a $master with no larger size in the list"
      dict set slew_kept $name 1
      continue
    }
    lappend slew_swaps [list $inst ${next}_$flavour]
  }
  close $channel

  # A buffer that drives many loads is cloned as well, each copy taking the
  # loads on its side: on a wide net the wire sets the slew, and sizing a
  # BUFx10 with 98 loads up to BUFx12f took the top's worst slew only from
  # 334.8 to 322.1 ps.
  set clone_loads 48
  set slew_clones {}
  foreach item $slew_swaps {
    set inst [lindex $item 0]
    if {[regexp {^BUF} [[$inst getMaster] getName]]
        && [llength [[[$inst findITerm Y] getNet] getITerms]] > $clone_loads + 1} {
      lappend slew_clones $inst
    }
  }
  puts "eco: [llength $slew_clones] buffers to clone for slew"
  puts "eco: [llength $slew_swaps] buffers and inverters to size up for slew"
  puts "eco: [llength $slew_repeaters] partition pins to take a repeater for slew"

  puts "eco: [llength $hold_pins] endpoints under $hold_margin ps of hold slack"
  foreach item $hold_pins {
    puts [format "eco:   %-60s %6.1f ps" [get_full_name [lindex $item 0]] [lindex $item 1]]
  }

  # --------------------------------------------------------------------------
  # Verdict of the pass
  # --------------------------------------------------------------------------
  # A pass repairs hold under the margin, but is clean with every hold slack
  # met: each reroute moves a few endpoints by a ps or two, and the slice's
  # third pass still found endpoints at +4.95 ps.
  set faults [expr {[llength $ports] + [llength $hold_pins] + [llength $slew_swaps] + [llength $slew_repeaters]}]
  set hold_failing 0
  foreach item $hold_pins {
    if {[lindex $item 1] < 0} {
      incr hold_failing
    }
  }
  set must_repair [expr {[llength $ports] + $hold_failing + [llength $slew_swaps] + [llength $slew_repeaters]}]
  set clean [expr {$must_repair == 0 && [dict size $slew_kept] == 0
                   && [dict get $summary worst_slew] <= $slew_signoff
                   && [dict get $summary worst_cap_ratio] <= 1.0
                   && [dict get $summary setup_wns] >= 0 && [dict get $summary hold_wns] >= 0}]
  set pass_line [format "eco: pass %d: worst slew %.1f ps, worst cap ratio %.3f, setup WNS %+.2f ps, hold WNS %+.2f ps" \
    $pass [dict get $summary worst_slew] [dict get $summary worst_cap_ratio] \
    [dict get $summary setup_wns] [dict get $summary hold_wns]]
  if {$clean} {
    puts "$pass_line, 0 cells added, clean"
    break
  }
  # The last pass may end with repairs left under the margins alone (a slew
  # between slew_limit and the sign-off limit, a hold slack met but under
  # hold_margin): its database meets every sign-off limit. On the top's
  # trial of this stage, a placement buffer sized up in the second pass
  # read 318.1 and then 300.2 ps, and a third pass asked for one more size.
  set within_signoff [expr {[llength $ports] == 0 && $hold_failing == 0
                            && [dict get $summary worst_slew] <= $slew_signoff
                            && [dict get $summary worst_cap_ratio] <= 1.0
                            && [dict get $summary setup_wns] >= 0 && [dict get $summary hold_wns] >= 0}]
  if {$pass == $max_passes && $within_signoff} {
    puts "$pass_line, 0 cells added, within the sign-off limits with $faults repairs under the margins left"
    break
  }
  if {$pass == $max_passes} {
    puts "$pass_line, 0 cells added, not clean"
    error "eco: $max_passes passes not clean"
  }
  if {$faults == 0} {
    puts "$pass_line, 0 cells added, not clean"
    error "eco: pass $pass is not clean and finds nothing to repair"
  }

  # --------------------------------------------------------------------------
  # Buffers and routing
  # --------------------------------------------------------------------------
  set touched_names {}
  global_route -start_incremental

  # Locations of every cell, to find those that legalization moves
  array unset before
  set cells_before [llength [$block getInsts]]
  foreach inst [$block getInsts] {
    set before($inst) [$inst getLocation]
  }

  foreach bterm $ports {
    set net  [$bterm getNet]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set x    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    # One um inside the core edge nearest the pin
    set core [$block getCoreArea]
    set x [expr {min(max($x, double([$core xMin]) / $dbu + 1.0), double([$core xMax]) / $dbu - 2.0)}]
    set y [expr {min(max($y, double([$core yMin]) / $dbu + 1.0), double([$core yMax]) / $dbu - 2.0)}]
    set name port_buffer_$port_index
    if {[$bterm getIoType] eq "INPUT"} {
      # The port drives the net: every load moves behind the buffer.
      set loads {}
      foreach iterm [$net getITerms] {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    } else {
      # The cell drives the net: the port alone moves behind the buffer.
      insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
    puts "eco: $name at [$bterm getName]"
    incr port_index
  }

  # Delay buffers in front of each short endpoint, beside it, one for each
  # hold_step ps short of the margin. One buffer a pass took the top's
  # worst endpoint only from -27.30 to -16.72 and -5.70 ps in three passes
  # (run 024). A BUFx2 with one load gave 12.6 to 16.6 ps at the fast
  # corner there, so the step counts 12 ps.
  set hold_step 12.0
  foreach item $hold_pins {
    lassign $item pin slack
    set pin_name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set count [expr {max(1, int(ceil(($hold_margin - $slack) / $hold_step)))}]
    for {set i 0} {$i < $count} {incr i} {
      set net  [get_nets -of_objects $pin]
      set name hold_eco_$hold_index
      insert_buffer -buffer_cell $hold_buffer -net [get_full_name $net] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      dict set touched_names [get_full_name $net] 1
      puts "eco: $name in front of $pin_name"
      incr hold_index
    }
  }

  foreach item $slew_swaps {
    lassign $item inst master
    puts "eco: [$inst getName] from [[$inst getMaster] getName] to $master"
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_names [[$iterm getNet] getName] 1
      }
    }
  }

  # A repeater beside the partition's pin takes every load of its net. It is
  # inserted after the port buffers, so that it drives the port's buffer.
  foreach item $slew_repeaters {
    lassign $item inst iterm
    set net  [$iterm getNet]
    set box  [$iterm getBBox]
    set x    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    set name slew_repeater_$repeater_index
    insert_buffer -buffer_cell $repeater_buffer -net [$net getName] -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    dict set touched_names [$net getName] 1
    dict set touched_names ${name}_net 1
    puts "eco: $name after [$inst getName]/[[$iterm getMTerm] getName], [llength $loads] loads"
    incr repeater_index
  }

  foreach inst $slew_clones {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set points {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend points [list $iterm [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                                    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
      }
    }
    set half [lindex [split_points $points [expr {([llength $points] + 1) / 2}] 1e9] end]
    set name slew_clone_$clone_index
    incr clone_index
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $net
    foreach point $half {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $net
    }
    lassign [centre $half] x y
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    foreach touched_net [list $input $output $net] {
      dict set touched_names [$touched_net getName] 1
    }
    puts "eco: $name takes [llength $half] of the [llength $points] loads of [$inst getName]"
  }

  detailed_placement
  check_placement -verbose

  # Nets whose pins were added or moved lose their wires and are routed again.
  set touched {}
  foreach inst [$block getInsts] {
    if {![info exists before($inst)] || $before($inst) ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach bterm $ports {
    dict set touched [[$bterm getNet] getName] [$bterm getNet]
  }
  foreach name [dict keys $touched_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  global_route -end_incremental
  set changed {}
  foreach inst [$block getInsts] {
    if {![info exists before($inst)] || $before($inst) ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  route_changed_nets $changed

  set added [expr {[llength [$block getInsts]] - $cells_before}]
  puts "$pass_line, $added cells added, [llength $slew_swaps] sized, not clean"

  # The next pass judges this database in a session of its own.
  global_connect
  set judged_file $build_dir/eco_pass_$pass.odb
  write_db $judged_file
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
global_connect
write_db $build_dir/5_3_eco.odb
for {set i 1} {$i < $pass} {incr i} {
  file delete -force $build_dir/eco_pass_$i.odb
}
