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

# The SDC holds scan_en by case analysis, and design repair leaves a constant
# net alone, so the scan-enable buffers hung on the port's net without a tree
# (10.9 ns of slew at sign-off, run 011). The net is repaired with the case
# analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_checks -path_delay max -scenes slow -format full -fields {slew cap fanout} -digits 1 -group_path_count 3

# Setup is repaired over both corners at once. Hold waits for the clock tree,
# because the SRAM inputs' 50 ps hold depends on where their clock pins join it.
# The pass over all violating endpoints is most of the stage's time (about 40
# minutes on the new netlist), and three ways to shorten it gave nothing. With
# 10 % of the endpoints it ran the same 4,300 iterations to the same figures as
# with all (run 029), with a limit of 1,500 iterations it still ran 4,200, and
# the worst-endpoint pass alone had not finished after 45 minutes (run 031).
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# The pass over every violating endpoint stops with the worst paths behind
# (-59.9 ps in run 017, a scan flop of size 1 driving 19 multiplier inputs), so
# a second pass follows the worst endpoint until it stops improving.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 0

detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_stage_report 6_repair

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1

save_stage 6_repair
