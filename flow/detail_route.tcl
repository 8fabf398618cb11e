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
