# ============================================================================
# eco.tcl : port buffers on the routed database
# ============================================================================

# Every signal port must meet a buffer, an inverter or a flop, not a gate, so that the level's own
# timing and the views at the top see one known load or driver at each pin.
# Timing repair may remove a port's buffer or hang logic beside a hold
# buffer on the port's net. This stage finds such ports on the routed
# database, puts a buffer at each, legalizes, and routes the changed nets
# again. A level that needs nothing is written out unchanged.

set ::clock_tree_built 1
set design_file 5_2_route.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set port_buffer BUFx2_ASAP7_75t_R

if {$is_top} {
  set top_layer M7
} else {
  set top_layer M5
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Buffers, inverters and flops may meet a port; other gates may not.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Ports that meet logic
# ----------------------------------------------------------------------------
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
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
puts "eco: [llength $ports] ports meet logic: [lmap bterm $ports {$bterm getName}]"

# ----------------------------------------------------------------------------
# Buffers and routing
# ----------------------------------------------------------------------------
if {[llength $ports]} {
  global_route -start_incremental

  # Locations of every cell, to find those that legalization moves
  foreach inst [$block getInsts] {
    set before($inst) [$inst getLocation]
  }

  set index 0
  foreach bterm $ports {
    set net  [$bterm getNet]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set x    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    # One um inside the core edge nearest the pin
    set core [$block getCoreArea]
    set x [expr {min(max($x, double([$core xMin]) / $dbu + 1.0), double([$core xMax]) / $dbu - 2.0)}]
    set y [expr {min(max($y, double([$core yMin]) / $dbu + 1.0), double([$core yMax]) / $dbu - 2.0)}]
    set name port_buffer_$index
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
    incr index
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
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route \
    -output_drc      $build_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

global_connect
write_db $build_dir/5_3_eco.odb
