# ==============================================================================
# place.tcl : global placement and legalization
# ==============================================================================

source flow/common.tcl
source flow/scan_chains.tcl
open_stage $build_dir/4_scan.odb

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

global_placement -density $place_density -pad_left 1 -pad_right 1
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
