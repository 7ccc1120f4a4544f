# ============================================================================
# rename_hold.tcl : level with its hold buffers renamed
# ============================================================================

# Reads SOURCE_ODB and writes RENAMED_ODB with every instance whose name is
# FROM (default hold) and a serial number renamed TO (default buffer_) and
# the same number, as a change of the repair's naming would leave it. With
# ECO_LOG set, a line for each renamed instance is written there as the eco
# stage logs its hold buffers.
set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : "hold"}]
set to   [expr {[info exists ::env(TO)] ? $::env(TO) : "buffer_"}]
read_db $::env(SOURCE_ODB)
set renamed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^${from}(\[0-9\]+)\$" [$inst getName] -> serial] && [$inst rename $to$serial]} {
    lappend renamed $to$serial
  }
}
puts "renamed [llength $renamed] hold buffers"
if {[info exists ::env(ECO_LOG)]} {
  set log [open $::env(ECO_LOG) w]
  foreach name $renamed {
    puts $log "eco: $name in front of $name/A"
  }
  close $log
}
write_db $::env(RENAMED_ODB)
