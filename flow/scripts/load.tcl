# ============================================================================
# load.tcl : libraries, design and constraints of one level
# ============================================================================

# The caller names design_file (netlist or database) in the level's build
# folder; LEVEL names the level, BUILD_DIR may move the folder.
set level        $::env(LEVEL)
set root         [file normalize [file join [file dirname [info script]] ../..]]
set platform     $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform/lib/NLDM
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$root/build/$level"}]
set design_input $build_dir/$design_file
set partitions   {hmu_slice hmu_ingress}
set is_top       [expr {$level ni $partitions}]

source $platform/liberty_suppressions.tcl

# Pins snapped to tracks, one message each
suppress_message PPL 70

# ----------------------------------------------------------------------------
# Liberty, slow and fast corners
# ----------------------------------------------------------------------------
# A caller may narrow corners to one, as the abstract views need.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # The SRAMs ship one typical view, read at both corners; the SDC derates it.
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib

  # Partition views at the top
  if {$is_top} {
    foreach partition $partitions {
      read_liberty -corner $corner $root/build/$partition/abstract/${partition}_$corner.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[file extension $design_input] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeram_256x64.lef
  if {$is_top} {
    foreach partition $partitions {
      read_lef $root/build/$partition/abstract/$partition.lef
    }
  }
  read_verilog $design_input
  link_design $level
} else {
  read_db $design_input
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The layout flow leaves scan_en free, so shift paths get hold repair.
if {![info exists ::env(SDC_SCAN_FREE)]} {
  set ::env(SDC_SCAN_FREE) 1
}
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/flow/sdc/${level}_func.sdc"}]
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are estimated on M5 rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
