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

# Every signal wire is destroyed and the router works from the guides of the
# ECO's incremental global route, as the detailed route stage does. Routed
# over the old wires, the router stopped on pins without an access point
# (DRT-1231) on nets that the ECO had left alone, a new one on each attempt,
# and a third attempt left 996 violations (run 022). Destroying the wires also
# takes away the wires that extraction rewrites with references to their pins
# (opcodes 9 and 10 of the wire encoding), which the router cannot break apart
# (run 017).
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

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set drc_report $build_dir/9_eco_drc.rpt
set result [route_with_antenna_repair $drc_report]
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

save_stage 9_eco
