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

proc iterm_xy_of_bterm {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# Clock pins of the flops behind a clock net, through its buffers
proc flops_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set pins [concat $pins [flops_behind $next]]
      }
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm GCLK] getNet]
      if {$next ne "NULL"} {
        set pins [concat $pins [flops_behind $next]]
      }
    }
  }
  return $pins
}

# A clock net behind a clock gate, through the tree's buffers
proc is_gated {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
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
# The clock gates get a branch of their own (below), so that their banks
# can be balanced apart from the free registers.
set top_sinks  {}
set gate_sinks {}
foreach iterm [$clk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gate_sinks $iterm
  } elseif {![$master isBlock]} {
    lappend top_sinks $iterm
  }
}

# ----------------------------------------------------------------------------
# Root, arms and taps
# ----------------------------------------------------------------------------
# A buffer at the pin takes the trunk off the pin's M5: driven from the pin
# itself, the detailed router kept the trunk on M5 for 82 um.
lassign [iterm_xy_of_bterm clk] clk_pin_x clk_pin_y
set pin_buffer [add_buffer clk_htree_pin $htree_buffer $clk_net {} $trunk_x [expr {$clk_pin_y - 3.0}]]
set clk_trunk [[$pin_buffer findITerm Y] getNet]
$clk_trunk rename clk_htree_trunk
set root_buffer [add_buffer clk_htree_root $htree_buffer $clk_trunk {} $trunk_x $channel_y]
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

# The top's registers in the channels (the list, quota and epoch registers
# at the partitions' pins) get a branch of their own from the arms, at their
# centroid. On the east column's tree they hung on leaf clusters up to
# 127 um from their drivers and came up to 50 ps after the port registers'
# mean (run 010); on a branch behind the top's they came 46 ps after the
# east column's registers.
set array_east 0
foreach pin $slice_pins {
  set array_east [expr {max($array_east, double([[[$pin getInst] getBBox] xMax]) / $dbu)}]
}
set channel_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm $top_sinks {
  lassign [iterm_xy $iterm] x y
  if {$x < $array_east + 5.4} {
    lappend channel_sinks $iterm
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set channel_branch [add_buffer clk_htree_channel $htree_buffer $arms $channel_sinks \
  [expr {$sum_x / [llength $channel_sinks]}] [expr {$sum_y / [llength $channel_sinks]}]]
[[$channel_branch findITerm Y] getNet] rename clk_channel
puts [format "htree: %d of the top's %d clk sinks on the channel branch" [llength $channel_sinks] [llength $top_sinks]]

# Gate branch. On the east column's tree the gates sat at its leaf level,
# and their banks came 50 ps after the free registers (median 317.6 ps
# against 267.1 ps at the slow corner), since each gate and the tree behind
# it add a stage.
set gate_branch ""
if {[llength $gate_sinks]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $gate_sinks {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set gate_branch [add_buffer clk_htree_gates $htree_buffer $arms $gate_sinks \
    [expr {$sum_x / [llength $gate_sinks]}] [expr {$sum_y / [llength $gate_sinks]}]]
  [[$gate_branch findITerm Y] getNet] rename clk_gates
}
puts "htree: [llength $gate_sinks] clock gates on the gate branch"

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------
# Double width and spacing on the trunk and arm layers
create_ndr -name htree -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064} -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
foreach net [list $clk_net $clk_trunk $arms [[$west findITerm Y] getNet] [[$east findITerm Y] getNet] [[$ingress_tap findITerm Y] getNet]] {
  assign_ndr -ndr htree -net [$net getName]
}

# ----------------------------------------------------------------------------
# ring_clk tree
# ----------------------------------------------------------------------------
# ring_clk enters at the south edge and runs up to a root in the horizontal
# channel, 1.8 um east of the clk root, like the ring pins beside the clk
# pins. Every tap is three equal buffer stages from the root, and each
# stage's wires are of one length: the root feeds a west and an east node
# 86 um away, each node feeds an arm in the channel and a tap 36 um away,
# and the arms feed the slices' pins. The west node's tap stands at the
# ingress pin and the east node's tap is the root of the top's own ring
# registers.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_top_sinks {}
foreach iterm [$ring_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend ring_top_sinks $iterm
  }
}
set ring_slice_pins {}
foreach index {0 1 2 3} {
  lappend ring_slice_pins [[$block findInst u_slice$index] findITerm ring_clk]
}
set ring_ingress_pin [[$block findInst u_ingress] findITerm ring_clk]
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_port_x [expr {double([$ring_box xMin] + [$ring_box xMax]) / 2 / $dbu}]
set ring_port_y [expr {double([$ring_box yMin] + [$ring_box yMax]) / 2 / $dbu}]

lassign [iterm_xy [lindex $ring_slice_pins 0]] ring_west_x
lassign [iterm_xy [lindex $ring_slice_pins 1]] ring_east_x
lassign [iterm_xy $ring_ingress_pin] ring_ingress_x ring_ingress_y
set ring_root_x   [expr {($ring_west_x + $ring_east_x) / 2}]
set ring_y        [expr {$channel_y + 0.54}]
set ring_node_run [expr {($ring_west_x - $ring_ingress_x + abs($ring_ingress_y - $ring_y)) / 2}]
set ring_west_node_x [expr {$ring_west_x - $ring_node_run}]
set ring_east_node_x [expr {$ring_east_x + $ring_node_run}]

# The top's tap lies one node run from the east node, down the east column
set ring_top_x [expr {$ring_east_node_x + min($ring_node_run, 12.0)}]
set ring_top_y [expr {$ring_y - ($ring_node_run - ($ring_top_x - $ring_east_node_x))}]

# The trunk from the pin is buffered at its middle
set ring_port_buffer [add_buffer ring_htree_port $htree_buffer $ring_net {} $ring_port_x [expr {$ring_port_y + 3.0}]]
set ring_trunk [[$ring_port_buffer findITerm Y] getNet]
$ring_trunk rename ring_htree_trunk
set ring_trunk_run [expr {(($ring_y - $ring_port_y) + ($ring_port_x - $ring_root_x)) / 2}]
set ring_trunk_buffer [add_buffer ring_htree_middle $htree_buffer $ring_trunk {} \
  $ring_port_x [expr {min($ring_port_y + $ring_trunk_run, $ring_y)}]]
set ring_trunk_upper [[$ring_trunk_buffer findITerm Y] getNet]
$ring_trunk_upper rename ring_htree_trunk_upper
set ring_root [add_buffer ring_htree_root $htree_buffer $ring_trunk_upper {} $ring_root_x $ring_y]
set ring_nodes [[$ring_root findITerm Y] getNet]
$ring_nodes rename ring_htree_nodes
set ring_west_node [add_buffer ring_htree_west $htree_buffer $ring_nodes {} $ring_west_node_x $ring_y]
set ring_east_node [add_buffer ring_htree_east $htree_buffer $ring_nodes {} $ring_east_node_x $ring_y]
set ring_west_net [[$ring_west_node findITerm Y] getNet]
set ring_east_net [[$ring_east_node findITerm Y] getNet]
$ring_west_net rename ring_htree_west_node
$ring_east_net rename ring_htree_east_node

set ring_west_arm [add_buffer ring_htree_west_arm $htree_buffer $ring_west_net \
  [list [lindex $ring_slice_pins 0] [lindex $ring_slice_pins 2]] $ring_west_x $ring_y]
set ring_east_arm [add_buffer ring_htree_east_arm $htree_buffer $ring_east_net \
  [list [lindex $ring_slice_pins 1] [lindex $ring_slice_pins 3]] $ring_east_x $ring_y]
set ring_ingress_tap [add_buffer ring_htree_ingress $htree_buffer $ring_west_net \
  [list $ring_ingress_pin] [expr {$ring_ingress_x + 1.5}] $ring_ingress_y]

# The tree builder moves the driver of each net that it expands to the
# centre of its sinks, which would pull the top's tap off its place, and a
# branch buffer there with the builder's tree below came 32 ps after the
# partitions' ring registers. The top's ring registers are split by place
# into clusters instead, each with a leaf buffer at its centre on the tap.
source [file join $root flow scripts cluster.tcl]
# The top node's output register and the ring exit register face the
# ingress and the south-west slice, so the placer puts them up to 234 um
# from this tap, and they alone set the ring_clk skew (runs 021 and 022).
# They are moved beside the tap, since their paths run at 8 ns with
# nanoseconds of slack; the legalizer below and the repair of the routing
# stage take care of their long data nets.
# A buffer chain that placement put beside a register's old place, farther
# from it than the cell or port at the chain's end, moves to halfway
# between the two. Left there, the ring
# exit register's output ran 164 um to its placement buffer and back to the
# ring_out port, 452.8 ps of slew after routing (first eco pass, run 024).
proc is_repeater {inst} {
  return [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"}]
}

# Buffers from a pin to the first other cell or port, and that end's place
proc buffer_chain {iterm} {
  set chain {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list $chain ""]
    }
    if {[$iterm isOutputSignal]} {
      # The next flop of a scan chain is no end: the chains keep to the
      # registers' own order.
      set others {}
      foreach other [$net getITerms] {
        if {$other ne $iterm && [[$other getMTerm] getName] ne "SI"} {
          lappend others $other
        }
      }
      if {[llength $others] != 1 || [llength [$net getBTerms]]} {
        return [list $chain [concat $others [$net getBTerms]]]
      }
      set next [lindex $others 0]
      if {![is_repeater [$next getInst]]} {
        return [list $chain $next]
      }
      lappend chain [$next getInst]
      set iterm [[$next getInst] findITerm Y]
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getBTerms]]} {
        return [list $chain [$net getBTerms]]
      }
      if {![is_repeater [$driver getInst]]} {
        return [list $chain $driver]
      }
      lappend chain [$driver getInst]
      set iterm [[$driver getInst] findITerm A]
    }
  }
  return [list $chain ""]
}

proc object_xy {object} {
  set box [$object getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

set ring_moved 0
set chains_moved 0
foreach iterm $ring_top_sinks {
  set inst [$iterm getInst]
  if {[regexp {^(u_node\.out_data|ring_exit_)} [$inst getName]]} {
    set x [expr {$ring_top_x + 1.0 + ($ring_moved % 4) * 1.62}]
    set y [expr {$ring_top_y - 2.0 - ($ring_moved / 4) * 0.54}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr ring_moved
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] ni {D QN Q}} {
        continue
      }
      foreach {links ends} [buffer_chain $pin] {}
      if {![llength $links] || [llength $ends] != 1} {
        continue
      }
      lassign [object_xy [lindex $ends 0]] end_x end_y
      lassign [object_xy [lindex $links 0]] link_x link_y
      set direct [expr {abs($end_x - $x) + abs($end_y - $y)}]
      if {abs($link_x - $x) + abs($link_y - $y) < $direct} {
        continue
      }
      set mid_x [expr {($x + $end_x) / 2}]
      set mid_y [expr {($y + $end_y) / 2}]
      foreach link $links {
        $link setLocation [expr {round($mid_x * $dbu)}] [expr {round($mid_y * $dbu)}]
        incr chains_moved
      }
    }
  }
}
if {$ring_moved == 0} {
  error "htree: no ring exit registers found to move beside the ring tap"
}
puts "htree: $ring_moved ring registers and $chains_moved buffers of their chains moved beside the ring tap"

set ring_top_tap [add_buffer ring_htree_top $htree_buffer $ring_east_net {} $ring_top_x $ring_top_y]
set ring_top_net [[$ring_top_tap findITerm Y] getNet]
$ring_top_net rename ring_top
set ring_leaves 0
foreach cluster [split_points [lmap iterm $ring_top_sinks {concat [list $iterm] [iterm_xy $iterm]}] 24 40.0] {
  lassign [centre $cluster] x y
  add_buffer ring_top_leaf_$ring_leaves $clock_buffer $ring_top_net [lmap point $cluster {lindex $point 0}] $x $y
  incr ring_leaves
}

foreach net [list $ring_net $ring_trunk $ring_trunk_upper $ring_nodes $ring_west_net $ring_east_net \
               [[$ring_west_arm findITerm Y] getNet] [[$ring_east_arm findITerm Y] getNet] \
               [[$ring_ingress_tap findITerm Y] getNet] $ring_top_net] {
  assign_ndr -ndr htree -net [$net getName]
}
puts [format "htree: ring_clk root at (%.2f, %.2f), nodes at x %.2f and %.2f, %.1f um node runs, %d top ring registers on %d leaves" \
  $ring_root_x $ring_y $ring_west_node_x $ring_east_node_x $ring_node_run [llength $ring_top_sinks] $ring_leaves]

# ----------------------------------------------------------------------------
# Top's own tree
# ----------------------------------------------------------------------------
# Listing the nets keeps the tree builder off the H-tree. A net behind a
# clock gate gets a tree only if it is listed too.
# Their names carry escaped brackets, which the tree builder's lookup
# misses (CTS-0056), so each is renamed after its gate's index.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
    $gated rename clk_gated_[llength $gated_nets]
    lappend gated_nets [$gated getName]
  }
}
puts "htree: [llength $gated_nets] gated clock nets of the top's own"
# The builder's double spacing on its root nets, with a root for each
# gate, kept global routing in extra rounds for over 10 minutes, dropping
# the rule net by net (GRT-0273); the H-tree keeps its own rule above.
clock_tree_synthesis \
  -clk_nets [concat clk_top clk_channel $gated_nets] \
  -apply_ndr none \
  -root_buf $clock_buffer \
  -buf_list [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $clock_buffer] \
  -sink_clustering_enable \
  -repair_clock_nets

set_propagated_clock [all_clocks]
refresh

# ----------------------------------------------------------------------------
# Far leaves
# ----------------------------------------------------------------------------
# The tree builder puts its buffers on the points of an H-tree over the
# sinks' box, and legalization takes the points inside a partition to the
# nearest channel: all 16 leaf buffers of the channel branch stood in the
# vertical channel, up to 122 um from their registers east of the slices.
# Those clock pins saw 273 ps of slew after global routing and came 90 ps
# after their leaf buffer, 92 ps after the registers that feed their scan
# inputs, and hold repair could not keep up (run 024: -47.5 ps at the SI
# pins of u_list0's input registers). A leaf net with a register farther
# than leaf_reach from its driver is split by place into clusters no wider
# than leaf_span; the clusters within reach stay on the leaf buffer, and
# each other cluster gets a copy of it at its centre, driven from the leaf
# buffer's own input. A leaf with no cluster within reach moves to its
# nearest cluster. The branch balance below measures the trees after this.
set leaf_reach 30.0
set leaf_span  20.0
proc manhattan {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}
proc cluster_reach {cluster x y} {
  set reach 0.0
  foreach point $cluster {
    set reach [expr {max($reach, [manhattan [lindex $point 1] [lindex $point 2] $x $y])}]
  }
  return $reach
}
set split_index 0
set leaves_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set points {}
  set other 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend points [concat [list $iterm] [iterm_xy $iterm]]
    } elseif {![string match clkload* [$inst getName]]} {
      # The tree builder's dummy loads stay on the leaf buffer; any other
      # load makes the net a branch, not a leaf. Skipping nets with dummy
      # loads left eight far leaves of run 025's first top, and signoff's
      # clocks check then read up to 100.95 ps of clock slew at the
      # typical corner, against 60 ps, on 30 clock pins.
      set other 1
    }
  }
  # The tree builder's buffers, and the repeaters (wire*) that its clock net
  # repair puts on a long leaf: wire2103 drove eight u_node.u_bridge
  # registers 85 um away, at 77.0 ps of clock slew at the typical corner
  # (run 025's second top).
  if {$driver eq "" || $other || ![llength $points] || ![regexp {^(clkbuf_|wire)} [$driver getName]]} {
    continue
  }
  lassign [iterm_xy [$driver findITerm Y]] driver_x driver_y
  if {[cluster_reach $points $driver_x $driver_y] <= $leaf_reach} {
    continue
  }
  set clusters [split_points $points [llength $points] $leaf_span]
  set ranked [lsort -real -index 0 [lmap cluster $clusters {
    list [cluster_reach $cluster $driver_x $driver_y] $cluster
  }]]
  if {[lindex $ranked 0 0] > $leaf_reach} {
    lassign [centre [lindex $ranked 0 1]] x y
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $driver setPlacementStatus PLACED
    set driver_x $x
    set driver_y $y
    incr leaves_moved
  }
  set input [[$driver findITerm A] getNet]
  set copies 0
  foreach item $ranked {
    set cluster [lindex $item 1]
    if {[cluster_reach $cluster $driver_x $driver_y] <= $leaf_reach} {
      continue
    }
    lassign [centre $cluster] x y
    add_buffer clkbuf_split_$split_index [[$driver getMaster] getName] $input \
      [lmap point $cluster {lindex $point 0}] $x $y
    incr split_index
    incr copies
  }
  puts [format "htree: leaf %s of %d registers: %d clusters, %d copies of %s" \
    [$net getName] [llength $points] [llength $clusters] $copies [$driver getName]]
}
refresh
puts "htree: $split_index leaf buffer copies, $leaves_moved leaf buffers moved to their registers"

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

# The delay stands behind the branch buffer, at the root of the east
# column's tree, so that the report SRAMs, which cts.tcl hangs on clk_top,
# keep their lead over the top's registers.
set top_flop_pins [flops_behind $clk_top]
set top_mean [mean_arrival $top_flop_pins]
set net $clk_top
set loads {}
foreach iterm [$clk_top getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
lassign [iterm_xy [lindex $loads 0]] delay_x delay_y
set index 0
while {$top_mean < $target - 8.0 && $index < 12} {
  set before   $top_mean
  set previous $net
  set buffer [add_buffer clk_htree_delay_$index $delay_buffer $net $loads $delay_x $delay_y]
  set net [[$buffer findITerm Y] getNet]
  refresh
  set top_mean [mean_arrival $top_flop_pins]
  incr index
}

# A last buffer that overshoots more than it gained is taken out again
if {$index > 0 && abs($before - $target) < abs($top_mean - $target)} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set net $previous
  refresh
  set top_mean [mean_arrival $top_flop_pins]
  incr index -1
}
puts [format "htree: partition registers near %.1f ps, top registers at %.1f ps after %d delay buffers" \
  $target $top_mean $index]

# Channel branch to the east column's registers
set channel_flop_pins [flops_behind [[$channel_branch findITerm Y] getNet]]
set east_flop_pins [flops_behind $clk_top]
set channel_mean [mean_arrival $channel_flop_pins]
set east_mean [mean_arrival $east_flop_pins]
set loads [list [$channel_branch findITerm A]]
lassign [iterm_xy [$channel_branch findITerm A]] x y
set index 0
while {$channel_mean < $east_mean - 6.0 && $index < 16} {
  set buffer [add_buffer clk_channel_delay_$index $delay_buffer $arms $loads $x $y]
  set loads [list [$buffer findITerm A]]
  refresh
  set channel_mean [mean_arrival $channel_flop_pins]
  set east_mean [mean_arrival $east_flop_pins]
  incr index
}
puts [format "htree: channel registers at %.1f ps, east column's at %.1f ps after %d delay buffers" \
  $channel_mean $east_mean $index]

# Gate branch to the same mean
if {$gate_branch ne ""} {
  set gate_flop_pins [flops_behind [[$gate_branch findITerm Y] getNet]]
  set gate_mean [mean_arrival $gate_flop_pins]
  set loads [list [$gate_branch findITerm A]]
  lassign [iterm_xy [$gate_branch findITerm A]] x y
  set index 0
  while {$gate_mean < $east_mean - 6.0 && $index < 16} {
    set buffer [add_buffer clk_gates_delay_$index $delay_buffer $arms $loads $x $y]
    set loads [list [$buffer findITerm A]]
    refresh
    set gate_mean [mean_arrival $gate_flop_pins]
    incr index
  }
  puts [format "htree: %d gated registers at %.1f ps, east column's at %.1f ps after %d delay buffers" \
    [llength $gate_flop_pins] $gate_mean $east_mean $index]
}

# ----------------------------------------------------------------------------
# ring_clk balance
# ----------------------------------------------------------------------------
# The ingress tap drives one pin where each arm drives two, so it is sized
# to the arms' mean arrival.
proc ring_arrival {iterms} {
  return [mean_arrival [iterm_pins $iterms] ring_clk]
}

set ring_target [ring_arrival $ring_slice_pins]
set best ""
foreach size {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
  $ring_ingress_tap swapMaster [[ord::get_db] findMaster $size]
  refresh
  set error [expr {abs([ring_arrival [list $ring_ingress_pin]] - $ring_target)}]
  if {$best eq "" || $error < [lindex $best 1]} {
    set best [list $size $error]
  }
}
$ring_ingress_tap swapMaster [[ord::get_db] findMaster [lindex $best 0]]
refresh
set ring_taps {}
foreach iterm [concat $ring_slice_pins [list $ring_ingress_pin]] {
  lappend ring_taps [ring_arrival [list $iterm]]
}
puts [format "htree: ring_clk taps %s ps, ingress tap %s, spread %.1f ps" \
  [join [lmap tap $ring_taps {format %.1f $tap}] " "] [lindex $best 0] \
  [expr {[tcl::mathfunc::max {*}$ring_taps] - [tcl::mathfunc::min {*}$ring_taps]}]]

set ring_depth [expr {[dict get $record ring_flop_mean_ps] - [dict get $record ring_port_arrival_ps]}]
set ring_top_target [expr {$ring_target + $ring_depth}]
sta::worst_slack_cmd max
set ring_flop_pins {}
foreach pin [flop_clock_pins] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $arrival ring_clk slow]} {
    lappend ring_flop_pins $pin
  }
}
set ring_top_mean [mean_arrival $ring_flop_pins ring_clk]
set loads {}
foreach iterm [$ring_top_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
lassign [iterm_xy [$ring_top_tap findITerm Y]] x y
set index 0
while {$ring_top_mean < $ring_top_target - 8.0 && $index < 16} {
  set before $ring_top_mean
  set previous $loads
  set buffer [add_buffer ring_top_delay_$index $delay_buffer $ring_top_net $loads $x $y]
  set loads [list [$buffer findITerm A]]
  refresh
  set ring_top_mean [mean_arrival $ring_flop_pins ring_clk]
  incr index
}

# A last buffer that overshoots more than it gained is taken out again.
# With the exit registers beside the tap, one buffer ahead of the twelve
# leaves put the top's ring registers 44 ps late.
if {$index > 0 && abs($before - $ring_top_target) < abs($ring_top_mean - $ring_top_target)} {
  set out [[$buffer findITerm Y] getNet]
  foreach iterm $previous {
    $iterm disconnect
    $iterm connect $ring_top_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  refresh
  set ring_top_mean [mean_arrival $ring_flop_pins ring_clk]
  incr index -1
}
puts [format "htree: partition ring registers near %.1f ps, top ring registers at %.1f ps after %d delay buffers" \
  $ring_top_target $ring_top_mean $index]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The top's registers at its ports and at the partitions' pins stand in the
# channels, far from the top's own tree in the east column. A leaf cluster
# there hung 127 um from its driver, and one list register came 50 ps after
# the port registers' mean (run 010). Such a register is moved to the
# nearest leaf whose arrival is close to that mean.
# Through port and repair buffers, as placement leaves them
proc at_boundary {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set master [[$other getInst] getMaster]
    if {[$master isBlock] && [string match hmu_* [$master getName]]} {
      return 1
    }
    if {$depth < 8 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set far [[$other getInst] findITerm [expr {[$other isInputSignal] ? "Y" : "A"}]]
      if {$far ne "NULL" && [at_boundary $far [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

sta::worst_slack_cmd max
set port_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    continue
  }
  set boundary 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {D Q QN} && [at_boundary $iterm]} {
      set boundary 1
    }
  }
  # A register behind a clock gate keeps its branch, which is its enable
  if {$boundary && ![is_gated [[$inst findITerm CLK] getNet]]} {
    lappend port_registers $inst
  }
}

proc register_arrival {inst} {
  return [mean_arrival [list [get_pins [$inst getName]/CLK]]]
}

proc port_skew {registers} {
  set pins {}
  foreach inst $registers {
    lappend pins [get_pins [$inst getName]/CLK]
  }
  set mean [mean_arrival $pins]
  set worst 0.0
  foreach inst $registers {
    set worst [expr {max($worst, abs([register_arrival $inst] - $mean))}]
  }
  return [list $mean $worst]
}

# Leaf nets of the top's clk tree: clock nets that drive flops
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  if {$driver ne "" && [llength $flops] && ![is_gated $net]} {
    lappend leaves [list $net $driver [lindex $flops 0]]
  }
}

lassign [port_skew $port_registers] port_mean port_worst
puts [format "htree: %d port registers, mean %.1f ps, worst %.1f ps from it" \
  [llength $port_registers] $port_mean $port_worst]
set moved 0
foreach inst $port_registers {
  set offset [expr {[register_arrival $inst] - $port_mean}]
  if {abs($offset) < 20.0} {
    continue
  }
  lassign [iterm_xy [$inst findITerm CLK]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver sample
    lassign [iterm_xy [$driver findITerm Y]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > 30.0 || [llength [$net getITerms]] > 24} {
      continue
    }
    set error [expr {abs([register_arrival $sample] - $port_mean)}]
    if {$error < 10.0 && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    puts [format "htree: port register %s at %+.1f ps has no leaf nearby" [$inst getName] $offset]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  refresh
  puts [format "htree: port register %s moved from %+.1f to %+.1f ps onto %s" [$inst getName] $offset \
    [expr {[register_arrival $inst] - $port_mean}] [[lindex $best 0] getName]]
  incr moved
}
lassign [port_skew $port_registers] port_mean port_worst
puts [format "htree: %d port registers moved, mean %.1f ps, worst %.1f ps from it" $moved $port_mean $port_worst]
