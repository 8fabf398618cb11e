# ==============================================================================
# eco_route.tcl : detailed route of the nets that the ECO changed
# ==============================================================================

source flow/common.tcl
source flow/detail_route.tcl

if {![file readable $build_dir/9_eco_repair.odb]} {
  utl::error FLW 53 "ECO input $build_dir/9_eco_repair.odb is missing"
}
open_stage $build_dir/9_eco_repair.odb 0
if {![grt::have_routes]} {
  utl::error FLW 54 "9_eco_repair.odb holds no global route"
}

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set drc_report $build_dir/9_eco_drc.rpt
lassign [route_with_antenna_repair $drc_report] drc_count antenna_nets
check_antennas -report_file $build_dir/9_eco_antennas.txt
check_supplies 0

set report [open $build_dir/9_eco.txt w]
puts $report [format "%-24s %10d" "drc_violations" $drc_count]
puts $report [format "%-24s %10d" "antenna_nets"   $antenna_nets]
close $report

save_stage 9_eco
