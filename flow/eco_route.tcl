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

# The router can stop on a pin without an access point on a net that the ECO
# left alone (run 022: u_cov_accum.g_lane[3].right[8] D, 28 minutes in). That
# net loses its wires too, and the route starts again. The router's error
# leaves open the log capture of route_in_detail, which names the pins.
set route_attempts 1
while {[catch {route_with_antenna_repair $drc_report} result options]} {
  set log ""
  catch {set log [utl::teeStringEnd]}
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $route_attempts >= 3} {
    error $result [dict get $options -errorinfo] [dict get $options -errorcode]
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 57 "the router named pin $pin, which the database does not hold"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: [$net getName] loses its wires for pin $pin"
  }
  incr route_attempts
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
puts $report [format "%-24s %10d" "route_attempts" $route_attempts]
close $report

if {$unrouted} {
  utl::error FLW 56 "$unrouted nets have no wires after the ECO route"
}

save_stage 9_eco
