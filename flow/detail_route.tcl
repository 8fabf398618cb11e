# ==============================================================================
# detail_route.tcl : detailed route with its violation count
# ==============================================================================

# The router's last count of markers is taken from its log, so that a run
# that printed none fails here rather than reading as clean
proc route_in_detail {drc_report} {
  utl::teeStringBegin
  detailed_route -output_drc $drc_report -droute_end_iter $::droute_iterations -verbose 1
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    utl::error FLW 32 "detailed route printed no count of violations"
  }
  return [lindex $counts end]
}

# Each antenna repair reroutes the nets it touched. Returns the violation
# count and the nets still in antenna violation.
proc route_with_antenna_repair {drc_report} {
  set drc_count [route_in_detail $drc_report]
  set antenna_nets [check_antennas]
  for {set round 1} {$antenna_nets && $round <= $::antenna_iterations} {incr round} {
    repair_antennas -ratio_margin $::antenna_margin
    set drc_count [route_in_detail $drc_report]
    set antenna_nets [check_antennas]
  }
  return [list $drc_count $antenna_nets]
}
