# ============================================================================
# pdn.tcl : top power grid, M1 to M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails, M5 over the top's own logic, M6/M7 mesh, M8/M9 sheets, pins on M9
# ----------------------------------------------------------------------------
# The drop analysis joins each partition's whole current to its M5 supply
# pins on one row at the partition's centre. The M6 pairs are placed so
# that every partition's centre row lies between the VSS and the VDD strap
# of one pair; the centres are 51.84 um apart, nine M6 pitches.
set m6_pitch 5.76
set m6_pair  0.384
lassign [ord::get_core_area] core_x0 core_y0
set centre_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set box [$inst getBBox]
    lappend centre_rows [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDefUnits]}]
  }
}
set first_row [lindex $centre_rows 0]
foreach row $centre_rows {
  set phase [expr {fmod($row - $first_row, $m6_pitch)}]
  if {min($phase, $m6_pitch - $phase) > 0.001} {
    error "pdn: partition centre row $row is off the M6 pitch of $m6_pitch um"
  }
}
# pdngen puts the pair's VSS strap first and centres the VDD strap one
# pair spacing above the offset.
set m6_offset [expr {fmod($first_row + $m6_pair / 2 - $core_y0 - $m6_pair, $m6_pitch)}]
if {$m6_offset < 0} {
  set m6_offset [expr {$m6_offset + $m6_pitch}]
}

# V6 and V8 arrays at pdngen's default pitch break the cut spacing rules,
# hence the cut pitches on M6-M7 and M8-M9. M8 and M9 wider than 1 um
# need 1 um of spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M6 straps drop onto their M5 pins. pdngen stops the M5
# straps one M5 spacing short of a partition's halo, and the halo's north
# and south edges lie on a rail, which would then get no via along the
# partition. The halo is given one row short north and south, so the
# straps reach over that rail and are trimmed back to their vias on it.
# A halo of 0 would leave pdngen on the instance's own halo.
set row_height 0.27
define_pdn_grid -name partition -macro -cells $partitions -voltage_domains CORE \
  -grid_over_boundary -halo [list $macro_halo [expr {$macro_halo - $row_height}]]
add_pdn_connect -grid partition -layers {M5 M6}

# Report SRAMs
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
