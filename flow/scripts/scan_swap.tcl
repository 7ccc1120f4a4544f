# ============================================================================
# scan_swap.tcl : plain flops to scan flops, chains unstitched
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_swap: no scan_en port on $level"
}
set scan_en_net [$scan_en_port getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each SI stays open until the chains are stitched after global placement,
# so the placer sees no scan nets and its repair leaves them alone. No shared
# tie is used, because destroying one after timing-driven placement left the
# resizer a stale list of drivers, and repair_design crashed on it.

# SDFH has only QN. DFFHQNx1-x3 keep their QN net; a DFFHQx4 takes an
# inverter on D, so its QN carries the old Q and the launch is untouched.
# Flops with an asynchronous reset (the top's reset synchronizers) have no
# scan twin and are left as they are.
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set swapped [dict create]

foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[123]|DFFHQx4)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> plain flavour]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]_ASAP7_75t_$flavour] $name]
  [$scan findITerm CLK] connect [dict get $nets CLK]
  [$scan findITerm SE] connect $scan_en_net

  if {$plain eq "DFFHQx4"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] ${name}_d_inv]
    set inverted [odb::dbNet_create $block ${name}_d_n]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $inverted
    [$scan findITerm D] connect $inverted
    if {[dict exists $nets Q]} {
      [$scan findITerm QN] connect [dict get $nets Q]
    }
  } else {
    [$scan findITerm D] connect [dict get $nets D]
    if {[dict exists $nets QN]} {
      [$scan findITerm QN] connect [dict get $nets QN]
    }
  }
  dict incr swapped $plain
}

dict for {plain count} $swapped {
  puts [format "scan_swap: %-9s -> %-7s %6d" $plain [dict get $scan_twin $plain] $count]
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# The RTL ties the level's own scan outputs low behind port buffers, and at
# the top the partitions drive the rest. The ties go here, and each buffer's
# input stays open until the stitch feeds it from a chain's last flop.
set own_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set buffer [expr {[$bterm getNet] eq "NULL" ? "NULL" : [[$bterm getNet] getFirstOutput]}]
  if {$buffer ne "NULL" && [[[$buffer getInst] getMaster] isBlock]} {
    continue
  }
  if {$buffer eq "NULL" || [[$buffer getMTerm] getName] ne "Y" || [[$buffer getInst] findITerm A] eq "NULL"} {
    error "scan_swap: [$bterm getName] is not driven by a buffer"
  }
  set constant [[[$buffer getInst] findITerm A] getNet]
  set tie      [expr {$constant eq "NULL" ? "NULL" : [$constant getFirstOutput]}]
  if {$tie eq "NULL" || [$constant getITermCount] != 2 || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "scan_swap: [$bterm getName] is not tied on its own"
  }
  odb::dbInst_destroy [$tie getInst]
  odb::dbNet_destroy $constant
  lappend own_chains $index
}

set own_chains [lsort -integer $own_chains]
if {[llength $own_chains] < 2 || [lindex $own_chains end] != [llength $own_chains] - 1} {
  error "scan_swap: tied scan outputs {$own_chains} on $level must run from 0 and number two or more"
}
puts "scan_swap: $level has [llength $own_chains] chains of its own"
