# ============================================================================
# htree.tcl : clk H-tree to the partitions and the top's tree
# ============================================================================

# Sourced by cts.tcl at the top, with the SRAM clock pins already off clk.
# The trunk runs from the north clk pin down the vertical channel to the
# root at the crossing of the channels. Two arms in the horizontal channel
# each feed a north and a south slice, a fifth tap feeds the ingress, and a
# branch feeds the top's own tree.

set htree_buffer BUFx16f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------
proc inst_clk_iterm {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "htree: no instance $name"
  }
  return [$inst findITerm clk]
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

set slice_pins   {}
foreach index {0 1 2 3} {
  lappend slice_pins [inst_clk_iterm u_slice$index]
}
set ingress_pin [inst_clk_iterm u_ingress]

set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {double([$clk_box xMin] + [$clk_box xMax]) / 2 / $dbu}]

# Channel centre line from the north slices' and south slices' pins
lassign [iterm_xy [lindex $slice_pins 0]] west_x north_y
lassign [iterm_xy [lindex $slice_pins 1]] east_x
lassign [iterm_xy [lindex $slice_pins 2]] - south_y
set channel_y [expr {($north_y + $south_y) / 2}]
lassign [iterm_xy $ingress_pin] ingress_x ingress_y

puts [format "htree: root at (%.2f, %.2f), arms at x %.2f and %.2f, ingress pin at (%.2f, %.2f)" \
  $trunk_x $channel_y $west_x $east_x $ingress_x $ingress_y]

# ----------------------------------------------------------------------------
# Top's own sinks
# ----------------------------------------------------------------------------
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_sinks $iterm
  }
}

# ----------------------------------------------------------------------------
# Root, arms and taps
# ----------------------------------------------------------------------------
set root_buffer [add_buffer clk_htree_root $htree_buffer $clk_net {} $trunk_x $channel_y]
set arms  [[$root_buffer findITerm Y] getNet]
$arms rename clk_htree_arms

set west  [add_buffer clk_htree_west $htree_buffer $arms [list [lindex $slice_pins 0] [lindex $slice_pins 2]] $west_x $channel_y]
set east  [add_buffer clk_htree_east $htree_buffer $arms [list [lindex $slice_pins 1] [lindex $slice_pins 3]] $east_x $channel_y]

# The ingress tap stands at the ingress pin, twice as far from the root as
# the arms, and is sized below to match them.
set ingress_tap [add_buffer clk_htree_ingress $htree_buffer $arms [list $ingress_pin] [expr {$ingress_x + 3.0}] $ingress_y]

set branch [add_buffer clk_htree_top $htree_buffer $arms $top_sinks [expr {$trunk_x + 3.0}] $channel_y]
set clk_top [[$branch findITerm Y] getNet]
$clk_top rename clk_top

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------
# Double width and spacing on the trunk and arm layers
create_ndr -name htree -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064} -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
foreach net [list $clk_net $arms [[$west findITerm Y] getNet] [[$east findITerm Y] getNet] [[$ingress_tap findITerm Y] getNet]] {
  assign_ndr -ndr htree -net [$net getName]
}

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------
# ring_clk reaches the top's ring node at the east edge and the five
# partitions' ring_clk pins across the die. Left to the tree builder as one
# net, its leaves stood at the points of a die-wide tree and were legalized
# into the channels up to 110 um from their registers, with 168 ps of clock
# slew at the typical corner (run 008). The top's own ring registers now get
# a branch buffer at their centroid, whose net alone goes to the tree
# builder, and each partition pin a buffer of its own beside it.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_top_sinks {}
set ring_partition_pins {}
foreach iterm [$ring_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ring_partition_pins $iterm
  } else {
    lappend ring_top_sinks $iterm
  }
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $ring_top_sinks {
  lassign [iterm_xy $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set ring_x [expr {$sum_x / [llength $ring_top_sinks]}]
set ring_y [expr {$sum_y / [llength $ring_top_sinks]}]
set ring_branch [add_buffer ring_clk_top $htree_buffer $ring_net $ring_top_sinks $ring_x $ring_y]
[[$ring_branch findITerm Y] getNet] rename ring_top
foreach iterm $ring_partition_pins {
  lassign [iterm_xy $iterm] x y
  set name ring_clk_tap_[string map {/ _ . _} [[$iterm getInst] getName]]
  add_buffer $name BUFx8_ASAP7_75t_SL $ring_net [list $iterm] $x $y
}
puts [format "htree: ring_clk branch at (%.2f, %.2f) for %d top registers, %d partition taps" \
  $ring_x $ring_y [llength $ring_top_sinks] [llength $ring_partition_pins]]

# ----------------------------------------------------------------------------
# Top's own tree
# ----------------------------------------------------------------------------
# Listing the nets keeps the tree builder off the H-tree.
clock_tree_synthesis \
  -clk_nets [list clk_top ring_top] \
  -root_buf $clock_buffer \
  -buf_list [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $clock_buffer] \
  -sink_clustering_enable \
  -repair_clock_nets

set_propagated_clock [all_clocks]
refresh

# ----------------------------------------------------------------------------
# Ingress tap size
# ----------------------------------------------------------------------------
proc tap_arrival {iterms} {
  return [mean_arrival [iterm_pins $iterms]]
}

set slice_tap [tap_arrival $slice_pins]
set best ""
foreach size {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
  $ingress_tap swapMaster [[ord::get_db] findMaster $size]
  refresh
  set error [expr {abs([tap_arrival [list $ingress_pin]] - $slice_tap)}]
  if {$best eq "" || $error < [lindex $best 1]} {
    set best [list $size $error]
  }
}
$ingress_tap swapMaster [[ord::get_db] findMaster [lindex $best 0]]
refresh
puts [format "htree: slice taps at %.1f ps, ingress tap %s at %.1f ps" \
  $slice_tap [lindex $best 0] [tap_arrival [list $ingress_pin]]]

# ----------------------------------------------------------------------------
# Top branch balance
# ----------------------------------------------------------------------------
# The partitions' registers sit behind their own trees, whose depth each
# partition's build recorded. The top's registers are delayed to match.
set channel [open $root/build/hmu_slice/clock_arrival.txt]
set record [read $channel]
close $channel
set partition_depth [expr {[dict get $record flop_mean_ps] - [dict get $record port_arrival_ps]}]
set target [expr {$slice_tap + $partition_depth}]

set top_flop_pins [flop_clock_pins]
set top_mean [mean_arrival $top_flop_pins]
set net $arms
set loads [list [$branch findITerm A]]
set index 0
while {$top_mean < $target - 8.0 && $index < 12} {
  set buffer [add_buffer clk_htree_delay_$index $delay_buffer $net $loads [expr {$trunk_x + 3.0}] $channel_y]
  set net [[$buffer findITerm Y] getNet]
  refresh
  set top_mean [mean_arrival $top_flop_pins]
  incr index
}
puts [format "htree: partition registers near %.1f ps, top registers at %.1f ps after %d delay buffers" \
  $target $top_mean $index]
