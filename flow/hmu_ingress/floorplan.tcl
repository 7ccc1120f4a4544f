# ============================================================================
# floorplan.tcl : ingress outline and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Full height of the slice array: two slice rows and the horizontal channel
# between them. The width follows from 52% of the cells over the core.
set utilization 0.52
set channel     10.8
set margin_x    1.08
set margin_y    2.16
set macro_halo  1.08

set slice_floorplan $root/build/hmu_slice/2_floorplan.odb
if {![file exists $slice_floorplan]} {
  error "hmu_ingress floorplan needs the slice outline from $slice_floorplan"
}
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $slice_floorplan
set slice_height [expr {double([[[[$slice_db getChip] getBlock] getDieArea] dy]) / $dbu}]
odb::dbDatabase_destroy $slice_db

set die_height  [expr {2 * $slice_height + $channel}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_width  [expr {round([cell_area_um2] / $utilization / $core_height / 0.216) * 0.216}]
set die_width   [expr {$core_width + 2 * $margin_x}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Heads on the west edge in bands, head 0 northmost. Everything else is on the
# east edge around the height of the horizontal channel: clk at its middle,
# upd0/upd1 just above it toward the north slice row, upd2/upd3 just below.
set band [expr {$die_height / 4}]
foreach head {0 1 2 3} {
  set top [expr {$die_height - $head * $band}]
  place_port_row west M4 [ports_matching head${head}_*] [expr {$top - 0.9 * $band}] [expr {$top - 0.1 * $band}]
}

set middle [expr {$die_height / 2}]
place_port_row east M4 [ports_matching clk]                            $middle                 $middle
place_port_row east M4 [ports_matching upd0_* upd1_*]                  [expr {$middle + 1.0}]  [expr {$middle + 12.8}]
place_port_row east M4 [ports_matching upd2_* upd3_*]                  [expr {$middle - 12.8}] [expr {$middle - 1.0}]
place_port_row east M4 [ports_matching ring_*]                         [expr {$middle + 14.0}] [expr {$middle + 20.0}]
place_port_row east M4 [ports_matching rst_n epoch_end scan_*]         [expr {$middle - 20.0}] [expr {$middle - 14.0}]
