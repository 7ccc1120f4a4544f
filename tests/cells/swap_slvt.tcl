# ============================================================================
# swap_slvt.tcl : placed level with cells swapped to SLVT
# ============================================================================

# Reads PLACED_ODB, swaps standard cells to their SLVT twins in database
# order until SLVT_TARGET percent of them are SLVT, and writes SWAPPED_ODB.
set db [ord::get_db]
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set target $::env(SLVT_TARGET)

set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in $physical || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_SL$} $name]} {
    incr slvt
  } elseif {[regexp {_ASAP7_75t_[LR]$} $name]} {
    lappend cells $inst
  }
}

set total [expr {[llength $cells] + $slvt}]
set wanted [expr {int(floor($target * $total / 100.0))}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr slvt
  }
}
puts [format "SLVT %d of %d standard cells (%.2f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

write_db $::env(SWAPPED_ODB)
