# ============================================================================
# finish.tcl : fillers, final database, netlist and parasitics
# ============================================================================

set ::clock_tree_built 1
set design_file 5_3_eco.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_def $build_dir/6_final.def
# The netlist leaves out the cells that carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] report timing.tcl]
report_stage_timing -clock skew
report_cell_usage
