# ============================================================================
# flat_timing.tcl : flat timing of all levels, one corner and mode
# ============================================================================

# Run with OpenSTA from the project root:
#   FLAT_CORNER=slow FLAT_MODE=func sta -no_init -exit scripts/flat_timing.tcl
# FLAT_INPUTS names the folder that holds <level>/6_final.v and
# <level>/6_final.spef (default build). FLAT_DEV=1 accepts a missing SPEF
# and keeps the clocks ideal, for netlists written from placed databases.
# The clock tree report sets flat_load_only and sources this file.

proc fail {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Run the command and return what it printed, so its warnings can be judged.
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "[lindex $args 0]: $result"
  }
  return $text
}

# ============================================================================
# Settings
# ============================================================================
set root        [file normalize [file join [file dirname [info script]] ..]]
set corner      [setting FLAT_CORNER slow]
set mode        [setting FLAT_MODE func]
set inputs      [file normalize [setting FLAT_INPUTS $root/build]]
set develop     [setting FLAT_DEV 0]
set path_count  [setting FLAT_PATHS 3]

if {![dict exists {slow SS fast FF} $corner]} {
  fail "FLAT_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift}} {
  fail "FLAT_MODE must be func or shift, not '$mode'"
}
set process [dict get {slow SS fast FF} $corner]

set top        murrelet_hmu
set partitions {hmu_slice hmu_ingress}
set copies     {u_slice0 hmu_slice u_slice1 hmu_slice u_slice2 hmu_slice u_slice3 hmu_slice u_ingress hmu_ingress}

puts "flat timing: corner $corner, mode $mode, inputs $inputs"

# ============================================================================
# Inputs
# ============================================================================
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# The SRAMs ship one typical view, read at both corners.
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib

set sdc_file  $root/flow/sdc/${top}_$mode.sdc
set flat_file $root/flow/sdc/${top}_flat.sdc

set missing {}
foreach file [concat $libraries $sdc_file $flat_file] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
foreach level [concat $top $partitions] {
  set netlist($level) $inputs/$level/6_final.v
  set spef($level)    $inputs/$level/6_final.spef
  if {![file readable $netlist($level)]} {
    lappend missing $netlist($level)
  }
  if {![file readable $spef($level)] && !$develop} {
    lappend missing $spef($level)
  }
}
if {[llength $missing]} {
  fail "[llength $missing] input files missing:\n  [join $missing "\n  "]"
}

# ============================================================================
# Libraries
# ============================================================================
suppress_msg 1212

define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}

# ============================================================================
# Netlists
# ============================================================================
# The top instantiates the partitions as cells, so their netlists supply
# the modules and the link is flat.
foreach level [concat $partitions $top] {
  read_verilog $netlist($level)
}
sta::redirect_string_begin
set failed [catch {link_design $top} result]
set text [sta::redirect_string_end]
if {$failed || !$result} {
  fail "link_design: $result\n$text"
}

# Tap and filler cells have no Liberty view and become black boxes. Any
# other unknown module means that a netlist is missing or out of date.
set physical 0
foreach line [split $text "\n"] {
  if {[regexp {module (\S+) not found} $line -> module]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
      fail "unresolved module $module"
    }
    incr physical
  } elseif {$line ne ""} {
    puts $line
  }
}
puts "link: $physical tap or filler cell types without timing"
foreach {instance module} $copies {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $module} {
    fail "$instance is not an instance of $module"
  }
}

# ============================================================================
# Parasitics
# ============================================================================
# OpenSTA keeps one parasitic network for each flat net and takes no part
# of a net from a SPEF read under -path when the net leaves the partition,
# so the wire on both sides of every partition pin would time as zero.
# The nets that cross a boundary are therefore joined into one network from
# the top's SPEF and the partitions' port nets, and read last.

# Lines of a SPEF file: its header settings, name map and nets.
proc spef_load {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  set start [string first "\n*D_NET " $text]
  if {$start < 0} {
    fail "$file holds no nets"
  }
  set head [string range $text 0 $start]
  set nets [split [string map [list "\n*D_NET " \x01] [string range $text $start end]] \x01]
  set nets [lrange $nets 1 end]

  set units {}
  foreach key {DIVIDER DELIMITER BUS_DELIMITER T_UNIT C_UNIT R_UNIT} {
    regexp -line "^\\*$key\\s+(.*?)\\s*\$" $head -> value
    lappend units $key $value
  }

  set preamble {}
  foreach line [split $head "\n"] {
    if {[lindex [split $line] 0] in {*SPEF *DESIGN *DATE *VENDOR *PROGRAM *VERSION *DESIGN_FLOW
                                   *DIVIDER *DELIMITER *BUS_DELIMITER *T_UNIT *C_UNIT *R_UNIT *L_UNIT}} {
      lappend preamble $line
    }
  }

  set map {}
  set from [string first "*NAME_MAP" $head]
  if {$from >= 0} {
    foreach {line key name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)} [string range $head $from end]] {
      dict set map $key $name
    }
  }
  return [list $units $map $nets $preamble]
}

# One net with mapped names resolved: name, total, pins, caps, resistors.
proc spef_net {text map} {
  set net {}
  set section ""
  foreach line [split "*D_NET $text" "\n"] {
    set words {}
    foreach word [regexp -all -inline {\S+} $line] {
      if {[regexp {^(\*\d+)(:.*)?$} $word -> key rest] && [dict exists $map $key]} {
        set word [dict get $map $key]$rest
      }
      lappend words $word
    }
    switch -exact -- [lindex $words 0] {
      "*D_NET" { dict set net name [lindex $words 1]; dict set net total [lindex $words 2] }
      "*CONN"  { set section pins }
      "*CAP"   { set section caps }
      "*RES"   { set section resistors }
      "*END"   { set section "" }
      "*I" - "*P" {
        if {$section eq "pins"} {
          dict lappend net pins [lrange $words 0 1] $words
        }
      }
      default {
        if {$section in {caps resistors} && [llength $words] >= 3} {
          dict lappend net $section [lrange $words 1 end]
        }
      }
    }
  }
  return $net
}

# A node of one side, renamed into the joined net: pins of the partition
# take its instance path, its port becomes the node of the partition pin,
# and its inner nodes move up by offset.
proc spef_rename {node joined side offset prefix ports} {
  global spef_delimiter
  if {[dict exists $ports $node]} {
    return [dict get $ports $node]
  }
  set split [string last $spef_delimiter $node]
  set index [string range $node $split+1 end]
  if {$split > 0 && [string range $node 0 $split-1] eq $side && [string is digit -strict $index]} {
    return "$joined$spef_delimiter[expr {$offset + $index}]"
  }
  if {$prefix ne ""} {
    return "$prefix/$node"
  }
  return $node
}

proc spef_entries {net joined offset prefix ports} {
  set entries {}
  foreach section {caps resistors} {
    set renamed {}
    if {[dict exists $net $section]} {
      foreach entry [dict get $net $section] {
        set nodes [lmap node [lrange $entry 0 end-1] {
          spef_rename $node $joined [dict get $net name] $offset $prefix $ports
        }]
        lappend renamed $nodes [lindex $entry end]
      }
    }
    lappend entries $renamed
  }
  return $entries
}

proc join_boundary_nets {file} {
  global spef top copies spef_delimiter
  lassign [spef_load $spef($top)] units map nets preamble
  set spef_delimiter [dict get $units DELIMITER]

  # Port nets of each partition, by port name
  foreach module [lsort -unique [dict values $copies]] {
    lassign [spef_load $spef($module)] module_units module_map module_nets
    if {$module_units ne $units} {
      fail "$spef($module) has other units or delimiters than $spef($top): $module_units"
    }
    foreach text $module_nets {
      if {[string first "\n*P " $text] < 0} continue
      set net [spef_net $text $module_map]
      foreach {key words} [dict get $net pins] {
        if {[lindex $key 0] eq "*P"} {
          dict set port_nets $module [lindex $key 1] $net
        }
      }
    }
  }

  set channel [open $file w]
  puts $channel [join $preamble "\n"]
  puts $channel ""

  set count 0
  set pattern "\\n\\*I\\s+([join [dict keys $copies] |]|\\*\\d+)$spef_delimiter"
  foreach text $nets {
    if {![regexp $pattern $text]} continue
    set net [spef_net $text $map]
    set joined [dict get $net name]

    # Partition pins of the top's net become inner nodes of the joined net.
    set ports {}
    set sides {}
    set pins {}
    set next 500000
    foreach {key words} [dict get $net pins] {
      set node [lindex $key 1]
      set split [string last $spef_delimiter $node]
      set instance [string range $node 0 $split-1]
      if {[lindex $key 0] eq "*I" && [dict exists $copies $instance]} {
        dict set ports $node "$joined$spef_delimiter[incr next]"
        dict lappend sides $instance [string range $node $split+1 end]
      } else {
        lappend pins $words
      }
    }
    if {![dict size $sides]} continue

    set total [dict get $net total]
    lassign [spef_entries $net $joined 0 "" $ports] caps resistors

    # Each partition's port net joins at its pin node.
    set offset 0
    dict for {instance port_names} $sides {
      set module [dict get $copies $instance]
      set included {}
      foreach port $port_names {
        if {![dict exists $port_nets $module $port]} {
          lappend ::unjoined $instance/$port
          continue
        }
        set inner [dict get $port_nets $module $port]
        set inner_name [dict get $inner name]
        if {$inner_name in $included} continue
        lappend included $inner_name
        incr offset 1000000

        set inner_ports {}
        foreach {key words} [dict get $inner pins] {
          if {[lindex $key 0] eq "*P"} {
            set pin_node "$instance$spef_delimiter[lindex $key 1]"
            if {[dict exists $ports $pin_node]} {
              dict set inner_ports [lindex $key 1] [dict get $ports $pin_node]
            }
          } else {
            lappend pins [lreplace $words 1 1 "$instance/[lindex $words 1]"]
          }
        }
        set total [expr {$total + [dict get $inner total]}]
        lassign [spef_entries $inner $joined $offset $instance $inner_ports] inner_caps inner_resistors
        lappend caps {*}$inner_caps
        lappend resistors {*}$inner_resistors
      }
    }

    # Coupling to other nets is grounded, as read_spef does by default.
    set own {}
    foreach {nodes value} $resistors {
      foreach node $nodes {
        dict set own $node 1
      }
    }
    puts $channel "*D_NET $joined $total"
    puts $channel "*CONN"
    foreach words $pins {
      puts $channel [join $words " "]
    }
    puts $channel "*CAP"
    set index 0
    foreach {nodes value} $caps {
      set node [lindex $nodes 0]
      if {![dict exists $own $node] && [llength $nodes] > 1} {
        set node [lindex $nodes 1]
      }
      puts $channel "[incr index] $node $value"
    }
    puts $channel "*RES"
    set index 0
    foreach {nodes value} $resistors {
      puts $channel "[incr index] [join $nodes " "] $value"
    }
    puts $channel "*END\n"
    incr count
  }
  close $channel
  return $count
}

proc read_parasitics {} {
  global develop spef top copies root
  if {![file readable $spef($top)]} {
    puts "NOTE: no SPEF read, NO PARASITICS ANNOTATED (FLAT_DEV=1)"
    return
  }
  captured read_spef $spef($top)
  foreach {instance module} $copies {
    if {![file readable $spef($module)]} {
      fail "no SPEF for $instance"
    }
    captured read_spef -path $instance $spef($module)
  }

  file mkdir $root/build/flat
  set joined $root/build/flat/boundary_[pid].spef
  set ::unjoined {}
  set count [join_boundary_nets $joined]
  captured read_spef $joined
  file delete $joined
  puts "parasitics: $count nets joined across partition pins"
  if {[llength $::unjoined]} {
    puts "parasitics: [llength $::unjoined] partition pins have no net inside: [lrange $::unjoined 0 9]"
  }
}

read_parasitics

# ============================================================================
# Constraints
# ============================================================================
# Placed netlists have no tree, so their clocks stay ideal.
set ::clock_tree_built [expr {![setting FLAT_IDEAL $develop]}]

read_sdc $sdc_file
read_sdc $flat_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE: clocks are ideal"
}

# ============================================================================
# Annotation
# ============================================================================
# Outputs that drive no net, such as the tree builder's dummy loads, have
# nothing to annotate and are counted apart; any other driver without
# parasitics fails the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "report_parasitic_annotation printed no counts"
}
set floating 0
set missing_drivers {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  # A port's net has the port's name; get_nets takes no port as its object.
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr floating
  } else {
    lappend missing_drivers $name
  }
}
puts "annotation: $unannotated drivers unannotated ($floating drive no load), $partial partially"
if {!$develop && ([llength $missing_drivers] > 0 || $partial > 0)} {
  fail "[llength $missing_drivers] drivers with loads unannotated, $partial partially: [lrange $missing_drivers 0 9]"
}

if {[info exists flat_load_only]} {
  return
}

# ============================================================================
# Paths
# ============================================================================
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1

# ============================================================================
# Unconstrained endpoints
# ============================================================================
# Register inputs and output ports must all be checked. Pins held constant
# by case analysis or tie cells (scan enables in functional mode, the
# slice index) need no check, and gate inputs whose paths those constants
# block end there without one.
proc checked {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set constant 0
set blocked  0
set open     {}
foreach pin [sta::endpoints] {
  if {[checked $pin max] || [checked $pin min]} continue
  set name [get_full_name $pin]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
  } elseif {[get_property $pin is_clock]} {
    continue
  } elseif {[$pin is_top_level_port] || [dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
    lappend open $name
  } else {
    incr blocked
  }
}
puts "unconstrained endpoints: [llength $open], constant: $constant, blocked by constants: $blocked"
foreach name [lrange [lsort $open] 0 49] {
  puts "  $name"
}

# ============================================================================
# Hold across partition boundaries
# ============================================================================
# A path crosses a boundary when its startpoint and endpoint lie in
# different levels. The cells of one level, and the input ports for the
# top, are the startpoints of one search, and each endpoint of another
# level counts once in its class, with its worst hold path from them.
# Every class between the top and a partition must have paths, and so must
# every pair of partitions that the top wires together, through repeaters
# at most. The table is made at the fast corner only.
set boundary_verdict PASS
set boundary_figures ""
if {$corner eq "fast"} {
  set levels [concat top [dict keys $copies]]

  proc level_of {name} {
    set first [lindex [split $name /] 0]
    if {$first ne $name && [dict exists $::copies $first]} {
      return $first
    }
    return top
  }

  # Partitions that an output pin of the instance drives
  proc wired_partitions {pin} {
    set found {}
    set nets [get_nets -quiet -of_objects $pin]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[dict exists $::copies [get_full_name $cell]]} {
          lappend found [get_full_name $cell]
          continue
        }
        set library_cell [$cell liberty_cell]
        if {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
          lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    return [lsort -unique $found]
  }

  set required {}
  foreach instance [dict keys $copies] {
    lappend required top,$instance $instance,top
    foreach pin [get_pins $instance/* -filter "direction == output"] {
      foreach sink [wired_partitions $pin] {
        if {$sink ne $instance} {
          lappend required $instance,$sink
        }
      }
    }
  }
  set required [lsort -unique $required]

  # One search a level
  set classes {}
  set reached {}
  foreach source $levels {
    if {$source eq "top"} {
      set from [all_inputs]
      foreach cell [get_cells *] {
        if {![dict exists $copies [get_full_name $cell]]} {
          lappend from $cell
        }
      }
    } else {
      set from [get_cells $source/*]
    }
    foreach path_end [find_timing_paths -path_delay min -from $from -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      dict set reached $endpoint 1
      set sink [level_of $endpoint]
      if {$sink eq $source} continue
      set slack [get_property $path_end slack]
      set key $source,$sink
      if {[dict exists $classes $key endpoints $endpoint]} continue
      dict set classes $key endpoints $endpoint 1
      if {![dict exists $classes $key slack] || $slack < [dict get $classes $key slack]} {
        dict set classes $key slack $slack
        dict set classes $key path "[get_full_name [get_property $path_end startpoint]] -> $endpoint"
      }
    }
  }

  # Hold endpoints that no level's search reached
  set missed 0
  foreach pin [sta::endpoints] {
    if {[checked $pin min] && ![dict exists $reached [get_full_name $pin]]} {
      incr missed
    }
  }

  # Top and partitions first, then pairs of partitions
  set order {}
  foreach instance [dict keys $copies] {
    lappend order $instance,top top,$instance
  }
  foreach key [lsort [concat $required [dict keys $classes]]] {
    if {$key ni $order} {
      lappend order $key
    }
  }

  puts ""
  puts "Hold across partition boundaries, corner $corner, mode $mode (ps)"
  puts ""
  puts [format "%-10s %-10s %-8s %9s %9s  %-7s %s" from to required endpoints worst verdict "worst path"]
  set worst ""
  set total 0
  set failed {}
  foreach key $order {
    lassign [split $key ,] source sink
    if {[dict exists $classes $key]} {
      set count [dict size [dict get $classes $key endpoints]]
      set slack [dict get $classes $key slack]
      set check [expr {$slack < 0 ? "FAIL" : "PASS"}]
      set text [format "%9.1f" $slack]
      set path [dict get $classes $key path]
      incr total $count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    } else {
      set count 0
      set check [expr {$key in $required ? "FAIL" : "PASS"}]
      set text [format "%9s" --]
      set path "no path"
    }
    if {$check ne "PASS"} {
      lappend failed "$source to $sink"
    }
    set needed [expr {$key in $required ? "yes" : "no"}]
    puts [format "%-10s %-10s %-8s %9d %s  %-7s %s" $source $sink $needed $count $text $check $path]
  }
  puts ""
  puts "hold endpoints: [dict size $reached] reached from the levels' startpoints, $missed missed"
  if {$missed} {
    lappend failed "$missed endpoints missed"
  }

  # Derates as the session holds them
  set derate_file $root/build/flat/derates_[pid].sdc
  file mkdir [file dirname $derate_file]
  write_sdc -no_timestamp $derate_file
  set channel [open $derate_file]
  set written [read $channel]
  close $channel
  file delete $derate_file

  set derates {}
  foreach line [split $written "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "set_timing_derate"} continue
    set types {}
    set arcs {}
    set side ""
    foreach word $words {
      switch -- $word {
        -cell_delay { lappend types cell }
        -cell_check { lappend types check }
        -net_delay  { lappend types net }
        -clock - -data - -rise - -fall { lappend arcs [string range $word 1 end] }
        -early - -late { set side [string range $word 1 end] }
      }
    }
    if {$side eq "" || ![regexp {\s-(?:early|late)\s+([\d.]+)} $line -> factor]} {
      fail "unparsed derate: $line"
    }
    set scope "every cell and net"
    if {[regexp {\[get_lib_cells \{?([^\]\}]+)\}?\]} $line -> names]} {
      set instances 0
      foreach library_cell [get_lib_cells -quiet $names] {
        incr instances [llength [get_cells -quiet -hierarchical -filter "ref_name == [get_name $library_cell]"]]
      }
      set scope "[lindex [split $names /] end], $instances instances"
    } elseif {[regexp {\[get_\w+ [^\]]*\]} $line objects]} {
      set scope $objects
    }
    if {![llength $types]} {
      set types {cell net}
    }
    if {![llength $arcs]} {
      set arcs all
    }
    dict set derates [list $scope [join $types ", "] [join $arcs " "]] $side $factor
  }

  puts ""
  puts "Derates in the session"
  puts ""
  puts [format "%-36s %-12s %-12s %7s %7s" scope delays arcs early late]
  dict for {key factors} $derates {
    set values {}
    foreach side {early late} {
      if {[dict exists $factors $side]} {
        lappend values [format %.3f [dict get $factors $side]]
      } else {
        lappend values --
      }
    }
    puts [format "%-36s %-12s %-12s %7s %7s" {*}$key {*}$values]
  }
  if {![dict size $derates]} {
    lappend failed "no derate in the session"
  }

  if {[llength $failed]} {
    set boundary_verdict FAIL
  }
  if {$worst ne ""} {
    set worst [format %.1f $worst]
  } else {
    set worst --
  }
  set boundary_figures [format "worst %s classes %d endpoints %d" $worst [llength $order] $total]
  puts ""
  puts [format "BOUNDARY %-5s %-5s %s %s%s" $corner $mode $boundary_figures $boundary_verdict \
    [expr {[llength $failed] ? ": [join $failed {, }]" : ""}]]
}

# ============================================================================
# SRAM pins
# ============================================================================
# Worst setup and hold slack into the SRAMs' timed inputs, whose checks rest
# on the derated typical view. The worst path of each is printed in full, so
# that the derated library setup and hold times can be read.
set sram_figures {}
set sram_failed  {}
foreach side {max min} {
  set worst_slack ""
  set worst_pin   ""
  set count 0
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] || ![checked $pin $side]} continue
      incr count
      set slack [get_property $pin slack_$side]
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin   [get_full_name $pin]
      }
    }
  }
  set check [dict get {max setup min hold} $side]
  if {!$count} {
    lappend sram_failed "no SRAM pin with a $check check"
    lappend sram_figures "$check -- (0 pins)"
    continue
  }
  puts ""
  puts "Worst $check path into an SRAM pin, corner $corner, mode $mode"
  report_checks -path_delay $side -to [get_pins $worst_pin] -format full_clock_expanded -fields {slew cap} -digits 1
  if {$worst_slack < 0} {
    lappend sram_failed "$check slack [format %.1f $worst_slack] ps at $worst_pin"
  }
  lappend sram_figures [format "%s %.1f at %s (%d pins)" $check $worst_slack $worst_pin $count]
}
set sram_verdict [expr {[llength $sram_failed] ? "FAIL" : "PASS"}]
puts ""
puts [format "SRAM %-5s %-5s %s %s%s" $corner $mode [join $sram_figures ", "] $sram_verdict \
  [expr {[llength $sram_failed] ? ": [join $sram_failed {, }]" : ""}]]

# ============================================================================
# Summary
# ============================================================================
proc figure {args} {
  set text [captured {*}$args]
  return [lindex $text end]
}

set setup_wns [figure report_worst_slack -max -digits 1]
set hold_wns  [figure report_worst_slack -min -digits 1]
set setup_tns [figure report_tns -max -digits 1]
set hold_tns  [figure report_tns -min -digits 1]
set parasitics [expr {[file readable $spef($top)] ? "spef" : "none"}]
set clocks     [expr {$::clock_tree_built ? "propagated" : "ideal"}]

set verdict PASS
if {$setup_wns < 0 || $hold_wns < 0 || [llength $open] || $boundary_verdict ne "PASS" ||
    $sram_verdict ne "PASS"} {
  set verdict FAIL
}
puts [format "FLAT %-5s %-5s setup_wns %8s setup_tns %9s hold_wns %8s hold_tns %9s unconstrained %d parasitics %s clocks %s %s" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns [llength $open] $parasitics $clocks $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
