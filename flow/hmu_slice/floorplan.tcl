# ============================================================================
# floorplan.tcl : count slice outline, SRAM stacks and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is frozen (Murrelet-HMU Integration, section 1.1): 89.424 by
# 92.880 um, sized at RTL freeze for 54% of cells and SRAMs. It is a constant,
# not a figure of the netlist, so the pins stay where chip integration has
# them. The core's corners sit on a 2.16 um grid in y (rows of 0.27 and M4
# tracks of 0.048), so the SRAM pins land on tracks wherever a stack meets a
# core edge.
set die_width   89.424
set die_height  92.880
set margin_x    1.08
set margin_y    2.16
set macro_halo  1.08

set srams [insts_of fakeregfile_128x64]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# ----------------------------------------------------------------------------
# SRAM stacks
# ----------------------------------------------------------------------------
# Two stacks of two against the north corners. The pins are on the macro's
# west edge, so the west stack is mirrored (MY) and both pin edges face the
# update logic between the stacks.
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set sram_width  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

foreach sram $srams column {west west east east} level {0 1 0 1} {
  set y [expr {$core_y1 - ($level + 1) * $sram_height}]
  if {$column eq "west"} {
    place_macro -macro_name [$sram getName] -location [list $core_x0 $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$sram getName] -location [list [expr {$core_x1 - $sram_width}] $y] -orientation R0 -exact
  }
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $sram $halo $halo $halo $halo
  $sram setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin is on the south edge (M5), which faces the horizontal
# channel at the top in both slice rows. Updates enter in the west part,
# lists leave in the east part and clk is at the middle.
set width $die_width
place_port_row south M5 [ports_matching upd_*]                           [expr {0.06 * $width}] [expr {0.30 * $width}]
place_port_row south M5 [ports_matching quota_*]                         [expr {0.32 * $width}] [expr {0.45 * $width}]
place_port_row south M5 [ports_matching rst_n slice_id*]                 [expr {0.46 * $width}] [expr {0.48 * $width}]
place_port_row south M5 [ports_matching clk]                             [expr {0.50 * $width}] [expr {0.50 * $width}]
place_port_row south M5 [ports_matching ring_clk ring_rst_n ring_*]      [expr {0.52 * $width}] [expr {0.60 * $width}]
place_port_row south M5 [ports_matching scan_*]                          [expr {0.62 * $width}] [expr {0.67 * $width}]
place_port_row south M5 [ports_matching lst_*]                           [expr {0.70 * $width}] [expr {0.94 * $width}]
