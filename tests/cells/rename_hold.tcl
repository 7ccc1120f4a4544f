# ============================================================================
# rename_hold.tcl : level with its hold buffers renamed
# ============================================================================

# Reads SOURCE_ODB and writes RENAMED_ODB with every hold<n> instance
# renamed buffer_<n>, as a change of the repair's naming would leave it.
read_db $::env(SOURCE_ODB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> serial] && [$inst rename buffer_$serial]} {
    incr renamed
  }
}
puts "renamed $renamed hold buffers"
write_db $::env(RENAMED_ODB)
