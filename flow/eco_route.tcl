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

# Extraction rewrites the wires that it reads with references to their pins
# (opcodes 9 and 10 of the wire encoding), which the router never writes. The
# router breaks such wires apart in its first iteration (run 017), so they
# stop the stage before pin access.
set rewritten 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) in {9 10}} {
      incr rewritten
      break
    }
  }
}
if {$rewritten} {
  utl::error FLW 55 "$rewritten nets of 9_eco_repair.odb carry wires rewritten by extraction"
}

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set drc_report $build_dir/9_eco_drc.rpt
lassign [route_with_antenna_repair $drc_report] drc_count antenna_nets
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
