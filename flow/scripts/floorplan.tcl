# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# ============================================================================

set design_file 1_synth.v
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Helpers for the level scripts
# ----------------------------------------------------------------------------
# Port names matching any of the patterns, buses in bit order
proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly along one die edge, from one coordinate to another
proc place_port_row {edge layer ports from to} {
  lassign [ord::get_die_area] x0 y0 x1 y1
  set count [llength $ports]
  set step  [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  # Pins are as wide as the layer's wires, 0.2 um deep. A wider pin on M5
  # made every wire that joined it at the top an L-shape, against the
  # layer's rectangles-only rule (972 of them on the slices' MX copies).
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {double([$tech_layer getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set size  [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [list 0.2 $width] : [list $width 0.2]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set location [list $x0 $along] }
      east  { set location [list $x1 $along] }
      south { set location [list $along $y0] }
      north { set location [list $along $y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Instances of one master, in name order
proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  set names [lsort -dictionary [lmap inst $found {$inst getName}]]
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}

# Area of the standard cells in um2
proc cell_area_um2 {} {
  set dbu  [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# ----------------------------------------------------------------------------
# Netlist fixes
# ----------------------------------------------------------------------------
foreach {tie pin} {TIELO L TIEHI H} {
  foreach flavour {L R SL} {
    set cell [get_lib_cells -quiet */${tie}x1_ASAP7_75t_$flavour]
    if {[llength $cell] && [llength [get_cells -quiet -filter "ref_name == ${tie}x1_ASAP7_75t_$flavour" *]]} {
      set library [get_name [get_property [lindex $cell 0] library]]
      repair_tie_fanout -separation 1.0 $library/${tie}x1_ASAP7_75t_$flavour/$pin
    }
  }
}

# Swap ahead of sizing, so the outline counts the scan flops' area.
source [file join [file dirname [info script]] scan_swap.tcl]

# ----------------------------------------------------------------------------
# Outline, macros and pins
# ----------------------------------------------------------------------------
source $root/flow/$level/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The TAPCELL doubles as endcap. Rows of any length get taps, including the
# short ones in the channels between partitions at the top.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -distance       25 \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
if {[file exists $root/flow/$level/pdn.tcl]} {
  source $root/flow/$level/pdn.tcl
} else {
  source [file join [file dirname [info script]] pdn.tcl]
}

report_design_area
write_db $build_dir/2_floorplan.odb
