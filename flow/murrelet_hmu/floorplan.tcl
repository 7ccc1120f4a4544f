# ============================================================================
# floorplan.tcl : top outline, partitions, report SRAMs and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Three columns west to east: the ingress at full height, the 2 x 2 slice
# array, and the top's own logic with the report SRAMs. The outline is frozen
# (Murrelet-HMU Integration, section 1.1): 286.848 by 200.880 um, a constant,
# not a figure of the netlist, so the migration pins and the bumps stay where
# chip integration has them. The core is as tall as the ingress. Partition
# corners sit on a 0.432 um grid (sites of 0.054, M5 tracks of 0.048), which
# puts every partition pin on a top track.
set die_width   286.848
set die_height  200.880
set channel     10.8
set margin      2.16
set macro_halo  1.08
set grid        0.432

set ingress [lindex [insts_of hmu_ingress] 0]
set slices  [insts_of hmu_slice]
set banks   [insts_of fakeram_256x64]

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc on_grid {value} {
  return [expr {round($value / $::grid) * $::grid}]
}

lassign [size_um $ingress]          ingress_width ingress_height
lassign [size_um [lindex $slices 0]] slice_width  slice_height
lassign [size_um [lindex $banks 0]]  bank_width   bank_height

# The partitions' own outlines are frozen too; a partition of another size
# would not fit the columns.
if {abs($ingress_height + 2 * $margin - $die_height) > 0.001} {
  error "ingress height $ingress_height does not fit the frozen top outline"
}
set west_slice_x [on_grid [expr {$margin + $ingress_width + $channel}]]
set east_slice_x [on_grid [expr {$west_slice_x + $slice_width + $channel}]]
set east_x       [expr {$east_slice_x + $slice_width + $channel}]
if {$east_x + $bank_width + $margin > $die_width} {
  error "the east column is narrower than a report SRAM"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Slice s is u_slice<s>: 0 north-west, 1 north-east (R0), 2 south-west and
# 3 south-east (MX), so every slice's pin edge faces the horizontal channel.
set south_y $margin
set north_y [expr {$margin + $slice_height + $channel}]
place_macro -macro_name [$ingress getName] -location [list $margin $margin] -orientation R0 -exact

foreach slice $slices {
  regexp {(\d)$} [$slice getName] -> index
  set x [expr {$index % 2 == 0 ? $west_slice_x : $east_slice_x}]
  if {$index < 2} {
    place_macro -macro_name [$slice getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$slice getName] -location [list $x $south_y] -orientation MX -exact
  }
}

# Report SRAMs in the east column's corners, flush with the core edges, pins
# facing the top's logic to the west
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set bank_x [expr {$core_x1 - $bank_width}]
foreach bank $banks y [list [expr {$core_y1 - $bank_height}] $core_y0] {
  place_macro -macro_name [$bank getName] -location [list $bank_x $y] -orientation R0 -exact
}

set halo [expr {round($macro_halo * $dbu)}]
foreach macro [concat $ingress $slices $banks] {
  odb::dbBox_create $macro $halo $halo $halo $halo
  $macro setPlacementStatus FIRM
}

# The channels between the slices are kept for the clock tree and the bus
# repeaters: soft blockages keep the top's logic in the east column and let
# repair buffers in.
set row_y [expr {$south_y + $slice_height}]
create_blockage -soft -region [list $west_slice_x $row_y [expr {$east_slice_x + $slice_width}] $north_y]
create_blockage -soft -region [list [expr {$west_slice_x + $slice_width}] $core_y0 $east_slice_x $row_y]
create_blockage -soft -region [list [expr {$west_slice_x + $slice_width}] $north_y $east_slice_x $core_y1]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Head pins face the ingress's own head pins across the core margin, at the
# same height, so each head wire is one straight M4 run.
foreach port [ports_matching head*] {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $ingress} {
      set box [$iterm getBBox]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      place_port_row west M4 [list $port] $y $y
    }
  }
}

# Migration on the east edge between the SRAMs
set middle [expr {$die_height / 2}]
place_port_row east M4 [ports_matching mig_*] [expr {$middle - 20.0}] [expr {$middle + 20.0}]

# clk over the vertical channel between the slice columns, which carries the
# clock trunk; scan beside it
set trunk_x [expr {$west_slice_x + $slice_width + $channel / 2}]
place_port_row north M5 [ports_matching clk]              $trunk_x                 $trunk_x
place_port_row north M5 [ports_matching rst_n]            [expr {$trunk_x + 1.0}]  [expr {$trunk_x + 1.0}]
place_port_row north M5 [ports_matching scan_en scan_in*] [expr {$trunk_x - 30.0}] [expr {$trunk_x - 3.0}]
place_port_row north M5 [ports_matching scan_out*]        [expr {$trunk_x + 3.0}]  [expr {$trunk_x + 30.0}]

# Ring on the south edge below the east channel and the top's own logic
place_port_row south M5 [ports_matching ring_*] [expr {$east_x - $channel + 1.0}] [expr {$bank_x - 1.0}]
