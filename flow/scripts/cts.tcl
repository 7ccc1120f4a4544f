# ============================================================================
# cts.tcl : clock trees, SRAM clock branch and timing repair
# ============================================================================

set design_file 3_place.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set clock_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Mean slow-corner clock arrival (ps) of clock pins, midway between early
# and late, as the port budgets count it
proc mean_arrival {pins {clock clk}} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival $clock slow]} {
      set sum [expr {$sum + 1e12 * [dict get $arrival $clock slow]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc flop_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc iterm_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# Adds a buffer at (x, y) um between net and the given iterms
proc add_buffer {name master net iterms x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set out    [odb::dbNet_create $::block ${name}_out]
  $out setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc refresh {} {
  global_connect
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked far ahead
# of the flops. They are taken off clk here and hung on a short branch of
# their own after the register tree is built.
set sram_iterms {}
set clk_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match hmu_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clk_net} {
      lappend sram_iterms $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_iterms] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
if {$is_top} {
  source [file join $root flow $level htree.tcl]
} else {
  clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $clock_buffer] \
    -sink_clustering_enable \
    -repair_clock_nets
}

set_propagated_clock [all_clocks]
refresh
set flop_pins [flop_clock_pins]
set flop_mean [mean_arrival $flop_pins]
puts [format "cts: %d flop clock pins, mean arrival %.1f ps" [llength $flop_pins] $flop_mean]

# ----------------------------------------------------------------------------
# Insertion balance
# ----------------------------------------------------------------------------
# The slice tree is built for least delay; the ingress is delayed at its
# root to the slice's mean arrival, so that equal taps at the top give
# equal register arrivals in every partition.
set balance_file $root/build/hmu_slice/clock_arrival.txt
if {$level eq "hmu_ingress"} {
  if {![file exists $balance_file]} {
    error "cts: $balance_file is missing; the slice's tree is built first"
  }
  set channel [open $balance_file]
  set target [dict get [read $channel] flop_mean_ps]
  close $channel
  set root_loads {}
  foreach iterm [$clk_net getITerms] {
    lappend root_loads $iterm
  }
  set clk_term [$block findBTerm clk]
  set bbox [[lindex [$clk_term getBPins] 0] getBBox]
  set x [expr {double([$bbox xMin]) / $dbu - 4.0}]
  set y [expr {double([$bbox yMin]) / $dbu}]
  set net $clk_net
  set loads $root_loads
  set index 0
  while {$flop_mean < $target - 8.0 && $index < 12} {
    set buffer [add_buffer clk_balance_$index $delay_buffer $net $loads $x $y]
    set net    [[$buffer findITerm Y] getNet]
    set loads  [$net getITerms]
    set loads  [lsearch -all -inline -not -exact $loads [$buffer findITerm Y]]
    refresh
    set flop_mean [mean_arrival $flop_pins]
    puts [format "cts: balance buffer %d, mean arrival %.1f ps (target %.1f)" $index $flop_mean $target]
    incr index
  }
}

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
# The SRAM clock pins are taken about 60 ps ahead of the register leaves, to
# meet the SRAMs' 50 ps hold time on their inputs without buffers and to
# give the read path the time its long clock-to-output needs. The branch
# leaves the clock at the level's clock pin through a buffer of its own, and
# each SRAM has a BUFx24 at its pins, since its two clock pins load 50 fF.
# The SRAMs stand at the core's edges, far from the clock pin, so the branch
# alone can't come 60 ps ahead of a register tree built for least delay:
# hung behind the tree's root buffer it came 21 ps ahead, and straight on the
# clock pin 4 ps (run 007). The register tree is therefore moved back behind
# delay buffers at its root until the lead is reached; a branch that comes
# too early is moved back the same way.
set sram_lead 60.0

proc chain_delay {prefix net loads x y} {
  set buffer [add_buffer $prefix $::delay_buffer $net $loads $x $y]
  refresh
  return [list [$buffer findITerm A]]
}

if {[llength $sram_iterms]} {
  if {$is_top} {
    set sram_net [$block findNet clk_top]
    set driver_box ""
    foreach iterm [$sram_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_box [$iterm getBBox]
      }
    }
    if {$driver_box eq ""} {
      error "cts: clk_top has no driver"
    }
  } else {
    set sram_net $clk_net
    set driver_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  }
  set root_x [expr {double([$driver_box xMin]) / $dbu}]
  set root_y [expr {double([$driver_box yMin]) / $dbu + 2.0}]

  # Loads of the register tree on the same net, before the branch joins it
  set tree_loads {}
  foreach iterm [$sram_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_loads $iterm
    }
  }

  set sram_root [add_buffer clk_sram_root BUFx16f_ASAP7_75t_SL $sram_net {} $root_x $root_y]
  set sram_root_net [[$sram_root findITerm Y] getNet]
  set count 0
  foreach iterm $sram_iterms {
    dict lappend by_inst [[$iterm getInst] getName] $iterm
  }
  # Each buffer stands 4 um into the logic from the SRAM's pin edge. At the
  # edge itself the rails are fed from one side only, and the buffers were
  # the worst points of the slice's static drop (0.75% against 0.5%, run 007).
  set sram_offset 4.0
  dict for {name iterms} $by_inst {
    set box  [[lindex $iterms 0] getBBox]
    set sram [[[lindex $iterms 0] getInst] getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    if {[$box xMin] > ([$sram xMin] + [$sram xMax]) / 2} {
      set x [expr {double([$sram xMax]) / $dbu + $sram_offset}]
    } else {
      set x [expr {double([$sram xMin]) / $dbu - $sram_offset - 2.0}]
    }
    set buffer [add_buffer clk_sram_$count BUFx24_ASAP7_75t_SL $sram_root_net {} $x $y]
    foreach iterm $iterms {
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    incr count
  }
  refresh
  set sram_pins [iterm_pins $sram_iterms]
  set sram_mean [mean_arrival $sram_pins]
  puts [format "cts: %d SRAM clock pins at %.1f ps on the branch alone, %.1f ps ahead of the flops" \
    [llength $sram_pins] $sram_mean [expr {$flop_mean - $sram_mean}]]

  # Register tree back (partitions; the top's is balanced by the H-tree)
  set tree_delays 0
  while {!$is_top && $flop_mean - $sram_mean < $sram_lead - 8.0 && $tree_delays < 12} {
    set tree_loads [chain_delay clk_tree_delay_$tree_delays $sram_net $tree_loads $root_x $root_y]
    set flop_mean [mean_arrival $flop_pins]
    set sram_mean [mean_arrival $sram_pins]
    incr tree_delays
  }

  # Branch back
  set branch_loads [list [$sram_root findITerm A]]
  set branch_delays 0
  while {$flop_mean - $sram_mean > $sram_lead + 8.0 && $branch_delays < 16} {
    set branch_loads [chain_delay clk_sram_delay_$branch_delays $sram_net $branch_loads $root_x $root_y]
    set sram_mean [mean_arrival $sram_pins]
    incr branch_delays
  }
  puts [format "cts: %d SRAM clock pins at %.1f ps, flops at %.1f ps, %.1f ps ahead, %d tree and %d branch delay buffers" \
    [llength $sram_pins] $sram_mean $flop_mean [expr {$flop_mean - $sram_mean}] $tree_delays $branch_delays]
}

if {$level eq "hmu_slice"} {
  set root_input [get_pins -of_objects [get_nets clk] -filter "direction == input"]
  set channel [open $balance_file w]
  puts $channel [format "flop_mean_ps    %.1f" $flop_mean]
  puts $channel [format "port_arrival_ps %.1f" [mean_arrival $root_input]]
  set ring_input [get_pins -of_objects [get_nets ring_clk] -filter "direction == input"]
  puts $channel [format "ring_flop_mean_ps    %.1f" [mean_arrival $flop_pins ring_clk]]
  puts $channel [format "ring_port_arrival_ps %.1f" [mean_arrival $ring_input ring_clk]]
  close $channel
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
refresh

puts "\n==== clock tree, before repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival once it exists, so the SDC
# is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 10

# Hold: every endpoint to 5 ps, then the paths inside the level to 25 ps,
# with the scan flops' SI checks and the ports' paths set aside for that
# pass, and the SDC read again after it. Flat timing reads hold inside a
# partition 4 to 6 ps worse than the partition alone, and 15 ps are kept
# there. The port budgets' -40 ps input hold already leaves the boundary
# paths tens of ps in flat timing, while 25 ps on them left the ingress's
# input paths 6.5 ps of setup after the tree.
# The chains' hops between banks behind different clock gates put 5,689
# SI pins of the ingress under 25 ps, and their repair ran out of buffers
# (RSZ-0060). At 10 ps on every pin it took 3,863 buffers, where 5 ps
# leaves 1,171 endpoints. The SI hold check does not depend on SE in the
# cell's Liberty, so case analysis on scan_en keeps it.
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin 25 -max_buffer_percent 30
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -to [all_outputs]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

detailed_placement
optimize_mirroring
check_placement -verbose
refresh
write_db $build_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] report timing.tcl]
report_stage_timing -setup_path 0 -clock {skew latency}
