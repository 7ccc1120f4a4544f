# ============================================================================
# grid_network.tcl : resistor network of one supply net
# ============================================================================
# GRID_PARAMS names a Tcl file that sets database, net_name, ohms (layer
# ohms ...), sources ({layer {x0 y0 x1 y1}} in DBU), output and blocks.

source $::env(GRID_PARAMS)

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $net_name]

# Hardened blocks and their outlines
set file [open $blocks w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $file "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $file

foreach {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Supply pins become plain wires, and the bumps become the only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin  [odb::dbBPin_create $port]
foreach source $sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

# write_pg_spice stops with map::at once the resistors are written, at its
# list of sinks, so the caller takes the resistors and adds the sinks.
catch {write_pg_spice -net $net_name $output} message
puts "write_pg_spice: $message"
