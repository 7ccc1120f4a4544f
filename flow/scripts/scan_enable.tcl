# ============================================================================
# scan_enable.tcl : scan_en buffer tree by placement
# ============================================================================

# Sourced by place.tcl after global placement. Left to repair_design, the
# scan_en net became one chain of about 30 buffers in series, 2,000 ps
# long. Here the loads are split by location into clusters, each driven by
# a buffer at its centre, and the buffers are clustered again until one
# root buffer at the port drives them all.

set scan_en_bterm [$block findBTerm scan_en]
if {$scan_en_bterm eq "NULL" || [$scan_en_bterm getNet] eq "NULL"} {
  error "scan_enable: no scan_en port on $level"
}
set dbu [$block getDefUnits]

# Buffers that timing-driven placement put on the net are taken out first.
proc distribution_buffers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "SE"} {
      continue
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      error "scan_enable: [$inst getName] ([[$inst getMaster] getName]) on scan_en is no buffer"
    }
    lappend names [$inst getName]
    set names [concat $names [distribution_buffers [[$inst findITerm Y] getNet]]]
  }
  return $names
}

set placed_buffers [distribution_buffers [$scan_en_bterm getNet]]
if {[llength $placed_buffers]} {
  remove_buffers {*}$placed_buffers
}
set scan_en_net [$scan_en_bterm getNet]
puts "scan_enable: [llength $placed_buffers] buffers of placement removed"

# Cluster limits by tree level: loads a buffer, span in um, buffer cell
set scan_en_levels {
  {24  30.0 BUFx4f_ASAP7_75t_L}
  {8   90.0 BUFx12f_ASAP7_75t_L}
  {8  400.0 BUFx12f_ASAP7_75t_L}
}
set scan_en_root_buffer BUFx16f_ASAP7_75t_L

source [file join [file dirname [info script]] cluster.tcl]

proc load_point {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc net_loads {net {blocks 0}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] == $blocks} {
      lappend points [concat [list $iterm] [load_point $iterm]]
    }
  }
  return $points
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
set scan_en_sinks [expr {[llength [net_loads $scan_en_net]] + [llength [net_loads $scan_en_net 1]]}]
set scan_en_count 0
set depth 0
foreach setting $scan_en_levels {
  lassign $setting max_loads max_span cell
  set loads [net_loads $scan_en_net]
  if {[llength $loads] <= $max_loads} {
    break
  }
  set index 0
  foreach cluster [split_points $loads $max_loads $max_span] {
    set name scan_en_tree_${depth}_$index
    insert_buffer -buffer_cell $cell -net [$scan_en_net getName] \
      -load_pins [lmap point $cluster {iterm_pin [lindex $point 0]}] \
      -location [centre $cluster] -buffer_name $name -net_name $name
    incr index
  }
  puts "scan_enable: level $depth, $index buffers of $cell"
  incr scan_en_count $index
  incr depth
}

# A partition's pin gets a buffer of its own beside it, on the root's net,
# since the top's tree to its pins has 500 ps of the 1,000 ps budget. As one
# leaf among the top's flops, a slice pin came 345 ps after the port.
foreach point [net_loads $scan_en_net 1] {
  set iterm [lindex $point 0]
  set name scan_en_tree_[string map {/ _} [[$iterm getInst] getName]]
  insert_buffer -buffer_cell $scan_en_root_buffer -net [$scan_en_net getName] \
    -load_pins [list [iterm_pin $iterm]] -location [lrange $point 1 2] -buffer_name $name -net_name $name
  incr scan_en_count
}

# Root buffer beside the port
set port_box [$scan_en_bterm getBBox]
set port_point [list [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}] \
                     [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]]
insert_buffer -buffer_cell $scan_en_root_buffer -net [$scan_en_net getName] \
  -load_pins [lmap point [net_loads $scan_en_net] {iterm_pin [lindex $point 0]}] \
  -location $port_point -buffer_name scan_en_tree_root -net_name scan_en_tree_root
incr scan_en_count
puts "scan_enable: $scan_en_sinks loads, $scan_en_count buffers in [expr {$depth + 1}] levels"
