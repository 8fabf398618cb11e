# ==============================================================================
# place.tcl : global placement and legalization
# ==============================================================================

source flow/common.tcl
source flow/scan_chains.tcl
open_stage $build_dir/4_scan.odb

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

# Context flags
# The context flags decide each start between the descriptor queue and ingest,
# both in the southwest, but their readers in the east arm pulled them across
# the die (run 048). They are held between the two during global placement and
# legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set contexts {}
foreach inst [$block getInsts] {
  if {[string match u_user_ctrl.ctx_valid* [$inst getName]]} {
    lappend contexts $inst
  }
}
set row 0
foreach inst $contexts {
  $inst setLocation [expr {30 * $dbu}] [expr {round((70 + 1.08 * $row) * $dbu)}]
  $inst setPlacementStatus FIRM
  incr row
}
puts "context flags held: [llength $contexts]"

global_placement -density $place_density -pad_left 1 -pad_right 1

foreach inst $contexts {
  $inst setPlacementStatus PLACED
}
stitch_scan_chains $build_dir/scan_chains.txt

# The global placer lets a few cells stray into the notch and off the rails,
# so the database is legalized before any check reads it
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constraints
check_supplies
report_worst_slack -max
report_tns

save_stage 5_place
