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

# Changed nets are routed around the old wires. Where the router stops on a
# pin without an access point (DRT-1231), make runs the stage again with that
# pin in ECO_ROUTE_PINS, and its cell's nets lose their wires too (run 040: the
# second attempt routed clean). The fallback, ECO_ROUTE_SCOPE=all, routes every
# signal net from the guides and keeps the clock wires, which the ECO does not
# change.
set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "changed"}]
if {$scope ni {changed all}} {
  utl::error FLW 57 "ECO_ROUTE_SCOPE must be changed or all, not $scope"
}
set block [ord::get_db_block]
set pins [expr {[info exists ::env(ECO_ROUTE_PINS)] ? $::env(ECO_ROUTE_PINS) : ""}]
set destroyed 0
# Pin names keep the router's escaped brackets, as the database has them
set pins [regexp -all -inline {\S+} $pins]
foreach pin $pins {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
    utl::error FLW 74 "ECO_ROUTE_PINS: $pin is not instance/terminal"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 75 "ECO_ROUTE_PINS: no instance $inst_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
if {[llength $pins]} {
  puts "eco: the nets of [llength $pins] stopping pins' cells lose $destroyed wires"
}
if {$scope eq "all"} {
  set destroyed 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {!$kept} {
    utl::error FLW 76 "no clock net keeps its wires in the full ECO route"
  }
  puts "eco: $destroyed nets lose their wires and are routed again from their guides, $kept clock nets keep theirs"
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
