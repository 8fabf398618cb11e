# ==============================================================================
# repair.tcl : design and setup repair, detailed placement
# ==============================================================================

source flow/common.tcl
open_stage $build_dir/5_place.odb

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
estimate_parasitics -placement
report_worst_slack -max
report_checks -path_delay max -scenes slow -format full -fields {slew cap fanout} -digits 1 -group_path_count 3

# Setup is repaired over both corners at once. Hold waits for the clock tree,
# because the SRAM inputs' 50 ps hold depends on where their clock pins join it.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set cells 0
set slvt 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
proc negative_total {scene side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

set report [open $build_dir/6_repair.txt w]
puts $report [format "%-24s %10.1f ps"  "setup_wns_slow" [slack slow max]]
puts $report [format "%-24s %10.1f ps"  "setup_tns_slow" [negative_total slow max]]
puts $report [format "%-24s %10.1f ps"  "hold_wns_slow"  [slack slow min]]
puts $report [format "%-24s %10.1f ps"  "hold_wns_fast"  [slack fast min]]
puts $report [format "%-24s %10d"      "cells"           $cells]
puts $report [format "%-24s %10.1f um2" "cell_area"      $cell_area]
puts $report [format "%-24s %10.1f %%"  "slvt_share"     [expr {100.0 * $slvt / $cells}]]
close $report

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1

save_stage 6_repair
