# ==============================================================================
# eco_route.tcl : detailed route of the design after the ECO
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

# The ECO destroyed the wires of every net that it changed, and the router
# first completes only those nets around the wires of the rest. Where that
# fails, make runs this stage again with ECO_ROUTE_SCOPE=all, which destroys
# every signal wire and routes from the guides of the ECO's incremental global
# route, as the detailed route stage does. Routed over the old wires, the
# router had stopped on pins without an access point (DRT-1231) on nets that
# the ECO had left alone, a new one on each attempt, and a third attempt left
# 996 violations (run 022). The full route took 36 minutes and left none
# (run 024).
set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "changed"}]
if {$scope ni {changed all}} {
  utl::error FLW 57 "ECO_ROUTE_SCOPE must be changed or all, not $scope"
}
if {$scope eq "all"} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $destroyed nets lose their wires and are routed again from their guides"
}

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set drc_report $build_dir/9_eco_drc.rpt
if {[catch {route_with_antenna_repair $drc_report} result]} {
  utl::error FLW 58 "ECO route of the $scope nets stopped: $result"
}
lassign $result drc_count antenna_nets
check_antennas -report_file $build_dir/9_eco_antennas.txt
check_supplies 0

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set report [open $build_dir/9_eco.txt w]
puts $report [format "%-24s %10d" "drc_violations" $drc_count]
puts $report [format "%-24s %10d" "antenna_nets"   $antenna_nets]
puts $report [format "%-24s %10d" "unrouted_nets"  $unrouted]
close $report

if {$unrouted} {
  utl::error FLW 56 "$unrouted nets have no wires after the ECO route"
}

# The full route reports its count for sign-off to judge, while the route of
# the changed nets must be clean or give way to the full route
if {$scope eq "changed" && ($drc_count || $antenna_nets)} {
  utl::error FLW 59 "ECO route of the changed nets left $drc_count violations and $antenna_nets antenna nets"
}

save_stage 9_eco
