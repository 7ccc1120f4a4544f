# ============================================================================
# gate.tcl : stop on unconstrained, unmatched, illegal or unpowered
# ============================================================================

# Reads a level's placed database (GATE_DB, default 3_1_gpl.odb) with its
# functional SDC and fails on any of the faults below.
set design_file [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "3_1_gpl.odb"}]
set sdc_messages ""
rename read_sdc read_sdc_quiet
proc read_sdc {args} {
  global sdc_messages
  sta::redirect_string_begin
  set status [catch {read_sdc_quiet {*}$args} message]
  set sdc_messages [sta::redirect_string_end]
  puts $sdc_messages
  if {$status} {
    error $message
  }
}
source [file join [file dirname [info script]] load.tcl]

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matched no|no match} $line]} {
    lappend failures "sdc: $line"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die     [$block getDieArea]
set grid    [[ord::get_db_tech] getManufacturingGrid]
set macros  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set two [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
      if {$unpowered <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unpowered > 10} {
  lappend failures "[expr {$unpowered - 10}] more unconnected supply pins"
}
# Cells reach the rails only once legal, so a global-placement database is
# legalized in memory before the grid is traced; nothing is written back.
if {[string match *gpl* $design_file]} {
  detailed_placement
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "power grid of [$net getName]: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "GATE FAIL $failure"
}
if {[llength $failures]} {
  puts "gate: $level failed, [llength $failures] item(s)"
  exit 1
}
puts "gate: $level passed ([llength $macros] macros)"
