# ==============================================================================
# groute.tcl : global route, timing and antenna repair
# ==============================================================================

source flow/common.tcl

# The SDC counts port budgets from the built tree's mean arrival
set clock_tree_built 1
open_stage $build_dir/7_cts.odb

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set figure_names {setup_wns_slow setup_tns_slow setup_wns_fast hold_wns_slow hold_wns_fast hold_tns_fast}
proc timing_figures {stage} {
  set figures [list [slack slow max] [negative_total slow max] [slack fast max] \
                    [slack slow min] [slack fast min] [negative_total fast min]]
  foreach name $::figure_names value $figures {
    puts [format "%-10s %-16s %10.1f ps" $stage $name $value]
  }
  return $figures
}

# Global route prints its usage by layer only to the log, so the run is
# captured and the table is kept for the report
proc route_globally {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    write_db $::build_dir/8_groute_failed.odb
    utl::error FLW 20 "global route failed, congestion in 8_groute_congestion.rpt and 8_groute_failed.odb: $message"
  }
  set table {}
  set inside 0
  foreach line [split $log \n] {
    if {[string match "*Final congestion report*" $line]} {
      set table {}
      set inside 1
      continue
    }
    if {!$inside || [string trim $line] eq ""} continue
    lappend table $line
    if {[string match Total* $line]} {
      set inside 0
    }
  }
  return [join $table \n]
}

# ------------------------------------------------------------------------------
# Clock rule
# ------------------------------------------------------------------------------

# The tree builder gives only the root nets a rule: either every clock net
# gets double spacing or no net keeps a rule
if {$clock_ndr} {
  create_ndr -name clock_double -spacing {*2} -width {*1}
  assign_ndr -ndr clock_double -all_clocks
} else {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

pin_access
set first_table [route_globally -congestion_iterations $route_iterations -verbose \
  -congestion_report_file $build_dir/8_groute_congestion.rpt]
if {$first_table eq ""} {
  utl::error FLW 21 "global route printed no congestion table"
}
puts "Congestion after the first global route\n$first_table"
estimate_parasitics -global_routing
set routed_timing [timing_figures routed]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set cells_before [llength [[ord::get_db_block] getInsts]]

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Both corners at once, setup first, so that hold buffers see the final sizes.
# Setup misses by about 500 ps in thousands of endpoints until the RTL closes
# it, and a full repair had not finished one pass in 15 minutes (run 011), so
# only the worst paths are worked on, as after the clock tree.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 0 -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
set final_table [route_globally -end_incremental -verbose \
  -congestion_report_file $build_dir/8_groute_congestion.rpt]
check_placement -verbose

set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
set antenna_nets [check_antennas -report_file $build_dir/8_groute_antennas.txt]
check_supplies 0

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set repaired_timing [timing_figures repaired]

set report [open $build_dir/8_groute.txt w]
puts $report [format "%-24s %12s %12s" "" "routed" "repaired"]
foreach name $figure_names before $routed_timing after $repaired_timing {
  puts $report [format "%-24s %9.1f ps %9.1f ps" $name $before $after]
}
puts $report [format "%-24s %12d" "cells_added" $cells_added]
puts $report [format "%-24s %12d" "antenna_nets" $antenna_nets]
puts $report "\nCongestion after the first global route\n$first_table"
if {$final_table ne ""} {
  puts $report "\nCongestion after repair\n$final_table"
}
close $report

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1

save_stage 8_groute
