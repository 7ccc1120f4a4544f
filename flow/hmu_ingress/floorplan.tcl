# ============================================================================
# floorplan.tcl : ingress outline and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is frozen (Murrelet-HMU Integration, section 1.1): 48.168 by
# 196.560 um, the full height of the slice array (two slice rows and the
# horizontal channel between them). It is a constant, not a figure of the
# netlist, so the pins stay where chip integration has them.
set die_width   48.168
set die_height  196.560
set margin_x    1.08
set margin_y    2.16
set macro_halo  1.08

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
