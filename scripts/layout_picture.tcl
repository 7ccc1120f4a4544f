# ============================================================================
# layout_picture.tcl : PNG of a placed level
# ============================================================================

# openroad -exit scripts/layout_picture.tcl with LAYOUT_ODB and LAYOUT_PNG set;
# LAYOUT_RESOLUTION is in um per pixel.
set odb_file   $::env(LAYOUT_ODB)
set png_file   $::env(LAYOUT_PNG)
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.25}]

# Drawn without a display
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}

read_db $odb_file

# Cells, macros and pins; rails, vias and the upper grid would hide them.
set hidden {M1 M2 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options $png_file
