# ==============================================================================
# droute.tcl : detailed route, antenna and DRC check
# ==============================================================================

source flow/common.tcl
source flow/detail_route.tcl
open_stage $build_dir/8_groute.odb 0

if {![grt::have_routes]} {
  utl::error FLW 30 "8_groute.odb holds no global route"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set drc_report $build_dir/9_route_drc.rpt
lassign [route_with_antenna_repair $drc_report] drc_count antenna_nets
check_antennas -report_file $build_dir/9_route_antennas.txt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set report [open $build_dir/9_route.txt w]
puts $report [format "%-24s %10d" "drc_violations" $drc_count]
puts $report [format "%-24s %10d" "antenna_nets"   $antenna_nets]
puts $report [format "%-24s %10d" "unrouted_nets"  $unrouted]
close $report

if {$unrouted} {
  utl::error FLW 31 "$unrouted nets have no wires"
}

save_stage 9_route
