# ============================================================================
# timing.tcl : one level's hand-off views timed in OpenSTA
# ============================================================================

# LEVEL, MODE and CORNER name the session and VIEWS the hand-off folder.
# ROLE handoff reads the hand-off SDC and nothing else. ROLE flow reads the
# flow's own SDC (FLOW_SDC) as sign-off does, and also measures the
# reference pins that HANDOFF_SDC names. Each session writes its
# constraints back to WRITTEN_SDC. Lines for compare.py start with RESULT.
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set role   $::env(ROLE)
set views  $::env(VIEWS)

proc result {args} { puts [join [concat RESULT $args] \t] }

result session $level $mode $corner $role

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

set partitions {hmu_ingress hmu_slice}
set is_top [expr {$level ni $partitions}]
if {$is_top} {
  foreach partition $partitions {
    read_liberty $views/$partition/${partition}_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
read_verilog $views/$level/$level.v
link_design $level

set spef [expr {$is_top ? "$views/$level/${level}_$corner.spef" : "$views/$level/$level.spef"}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The flow's SDC asks for arrivals while it is read, so its session reads
# the parasitics before it and again after it, as sign-off does. The
# hand-off SDC asks for none and is read before the only SPEF read.
if {$role eq "flow"} {
  set ::clock_tree_built 1
  set sdc_file $::env(FLOW_SDC)
  read_spef $spef
} else {
  set sdc_file $views/$level/${level}_${mode}_$corner.sdc
}
result sdc_begin $sdc_file
read_sdc $sdc_file
result sdc_end
read_spef $spef

# Constraints as OpenSTA holds them, one port a line, so that compare.py
# sets the two sessions side by side and learns each port's clock
write_sdc -no_timestamp $::env(WRITTEN_SDC)
result written_sdc $::env(WRITTEN_SDC)

foreach clock [all_clocks] {
  result clock [get_name $clock] [$clock is_propagated] [sta::time_sta_ui [$clock period]]
}

# Ports held by case analysis
set port_pins {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[sta::pin_direction $pin] in {input output bidirect}} { lappend port_pins $pin }
}
$pins finish
foreach pin $port_pins {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} { result constant [get_full_name $pin] $value }
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# Only the flow's session has the sign-off helper loaded. It gives, for each
# clock, the mean arrival at this corner and the arrival of the register
# that its SDC picked and of the one that the hand-off SDC names.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} { lappend times [sta::time_sta_ui $time] }
    }
  }
  if {![llength $times]} { error "no rising arrival of $clock at [get_full_name $pin]" }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

if {$role eq "flow"} {
  set handoff_text [read [set handle [open $::env(HANDOFF_SDC)]]][close $handle]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] - sinks means
    if {[dict size $means] != 1} { error "$name has no single mean arrival" }
    set mean [sta::time_sta_ui [lindex $means 1]]
    result mean $name $mean [dict size $sinks]
    foreach key [array names ::clock_arrival::chosen $name,*] {
      result reference flow $name [get_full_name $::clock_arrival::chosen($key)] \
        {*}[arrival $::clock_arrival::chosen($key) $name]
    }
    if {![regexp -line "^set ${name}_reference +\\\[get_pins \\{(\[^\}\]+)\\}\\\]" $handoff_text -> label]} {
      error "the hand-off SDC names no reference pin for $name"
    }
    set pin [get_pins -quiet $label]
    if {![llength $pin]} { error "the hand-off SDC's reference pin $label is not in the netlist" }
    result reference handoff $name $label {*}[arrival $pin $name]
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# check_setup prints nothing when every check is clean, so its report is
# taken whole and every line must be understood by compare.py.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[string trim $line] ne ""} { result check_setup $line }
}
result check_setup_end

result worst setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
result worst hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Worst slack through each port
foreach pin $port_pins {
  set name [get_full_name $pin]
  result port $name [sta::pin_direction $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]
}

result end
