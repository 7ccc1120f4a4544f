# ============================================================================
# timing.tcl : timing, design-rule and area reports of a stage
# ============================================================================

# Slow corner for setup, fast for hold; derate and uncertainty come from the SDC.
proc report_stage_timing {args} {
  set options [dict create \
    -setup_path 1 \
    -hold_tns   1 \
    -hold_paths 5 \
    -clock      {}]
  dict for {key value} $args {
    if {![dict exists $options $key]} {
      error "report_stage_timing: unknown option $key"
    }
    dict set options $key $value
  }

  puts "\n==== setup, slow corner"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -corner slow -path_delay max -group_path_count 3 -format end -digits 1
  if {[dict get $options -setup_path]} {
    report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1
  }

  puts "\n==== hold, fast corner"
  report_worst_slack -min -digits 1
  if {[dict get $options -hold_tns]} {
    report_tns -min -digits 1
  }
  report_checks -corner fast -path_delay min -group_path_count [dict get $options -hold_paths] -format end -digits 1

  set clock [dict get $options -clock]
  if {[llength $clock]} {
    puts "\n==== clock tree"
    if {"skew" in $clock} {
      report_clock_skew -digits 1
    }
    if {"latency" in $clock} {
      report_clock_latency -digits 1
    }
  }

  puts "\n==== design rules"
  report_check_types -max_slew -max_capacitance -max_fanout

  puts "\n==== area"
  report_design_area
}
