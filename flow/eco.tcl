# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source flow/common.tcl
source flow/extract.tcl

foreach input [list $build_dir/9_route.odb $rcx_rules] {
  if {![file readable $input]} {
    utl::error FLW 51 "ECO input $input is missing"
  }
}

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

set spef $build_dir/9_eco_routed.spef
extract_routed $build_dir/9_route.odb $spef

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

set clock_tree_built 1
open_stage $build_dir/9_route.odb

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

read_spef -corner slow $spef
read_spef -corner fast $spef

# A figure that is not a finite number means that a corner or the SDC did not
# load, and the stage stops rather than report it
set figure_names {setup_wns_slow setup_tns_slow hold_wns_slow hold_tns_slow hold_wns_fast hold_tns_fast}
proc timing_figures {} {
  set figures [list [slack slow max] [negative_total slow max] [slack slow min] [negative_total slow min] \
                    [slack fast min] [negative_total fast min]]
  foreach figure $figures {
    if {![string is double -strict $figure] || abs($figure) >= 1e9} {
      utl::error FLW 52 "timing figures are incomplete: $figures"
    }
  }
  return $figures
}
set routed_timing [timing_figures]

# Worst hold paths of the routed layout, with their clock paths
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1

# ------------------------------------------------------------------------------
# Placement before repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [$net getITermCount]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Pins are not swapped, because a swap changes a net's pins without moving or
# resizing a cell, and its wires would then be kept on the wrong pins.
# Unchanged nets keep their extracted parasitics, and the nets that repair
# creates or changes have none until they are routed, which the hold margin
# covers.
global_route -start_incremental

# Synthesis leaves one tie cell of each kind, and design repair does not
# buffer a constant net, so the low tie's wire reached registers and ports
# 240 um apart (0.74 ns of slew at sign-off, run 017). Each of its loads gets
# a tie cell of its own. The high tie drives only SRAM write-mask pins, where
# sign-off found no slew over the limit.
lassign $tie_low tie_cell tie_port
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation 1 $tie_library/$tie_cell/$tie_port

# A port that switches needs a buffer between it and the logic. The scan
# ports never had one, and some handshake ports meet a gate directly (18 ports
# at sign-off, run 017), so each port whose net reaches a cell other than a
# buffer or an inverter gets a buffer at the edge. Clock ports and tie nets
# are left alone. The setup repair below keeps these buffers.
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set ports_buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk_core clk_cfg scan_clk} || [$net getSigType] ne "SIGNAL"} continue
  set masters {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend masters [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[lsearch -regexp $masters {^TIE}] >= 0 || [lsearch -not -regexp $masters {^(BUF|INV)}] < 0} continue

  # The port keeps its net, whose name the netlist gives the port, and the
  # cells move to a new net behind the buffer. A port moved to a new net
  # instead is shorted to its old one in the written netlist (run 023).
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$ports_buffered]
  set inner [odb::dbNet_create $block port_buffer_${ports_buffered}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr ports_buffered
}
puts "eco: $ports_buffered ports buffered"

# Nets that the repair creates or changes get placement estimates, while every
# other net keeps its extracted parasitics. With the extraction alone the new
# nets had no wires, and the hold repair put two buffers into a setup-critical
# input path (re_tvalid, -44.1 ps on routed parasitics, run 024).
est::set_parasitics_src placement

# Design repair leaves constant nets alone, and the SDC holds scan_en and
# test_mode constant, so the routed scan-enable tree and the clock gates'
# test enables kept slews of up to 0.44 ns at SS (run 023). Their case
# analysis is lifted for design repair, as at placement. The repair works to
# a margin, because routing its changes lengthens some wires: with 5 % it left
# one pin at 0.331 ns against 0.32 in sign-off (run 029).
#
# A net of many loads gets a long tree on the lower layers, whose routed
# resistance the placement estimate misses by more than the margin: the
# repair put a BUFx24 ahead of 68 loads of the covariance write select in a
# 26 x 18 um box, estimated within the limit, and the routed net had 7.0 kOhm
# of wire and vias and 0.378 ns of slew at FF against 0.32 (run 039, net14325,
# the only net over the limit at sign-off). Above this fanout the repair
# splits the net, so that no estimated tree spans that many pins. 57 signal
# nets of run 039's routed design had more loads, 12 more than 64. The limit
# is the flow's own and is not in the sign-off constraints.
set eco_max_fanout 48
set_max_fanout $eco_max_fanout [current_design]

# The capacitance limit gets a margin for the same reason. An AOI21x1 with 17
# loads had 23.01 fF at FF against the kit's 23.04 before this stage, left
# alone, and 23.20 fF once the ECO route had moved its wire (run 050, net
# _084061_, wire 8.61 to 8.80 fF, the only pin over a limit at sign-off).
set eco_cap_margin_percent 5
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin_percent -cap_margin $eco_cap_margin_percent
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The pass on the worst endpoint was still gaining at the tree stage's limit
# of 20 (-97.5 to -48.8 ps, run 023). With 100 passes the repair left -9.5 ps
# on 2 endpoints, where 20 left -30.6 ps on 39, in 14 minutes at 3 threads.
set eco_setup_passes 100
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 0 -max_passes $eco_setup_passes -skip_pin_swap \
  -skip_buffer_removal

# In shift mode every input is timed from the mean arrival of the whole scan
# clock tree, which the clk_core registers set, so the configuration inputs
# lose the later arrival of the clk_cfg tree (run 023: 7 cfg_wdata paths
# missed hold by 2.7 ps at FF in shift). For the hold repair they also get an
# earliest arrival from the clk_core registers' mean, at each corner.
set cfg_inputs [get_ports -filter "direction == input" {cfg_* rst_cfg_n}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 -add_delay $cfg_inputs

# The path from scan_in[5] to the first register of chain 5 was the worst hold
# path at FF after the ECO route in runs 039 and 040, at 4.5 and -4.0 ps,
# where this repair had left every path at +10.0 ps or more on estimated
# wires: the hold buffers between a port and its register came out faster
# once routed. For the hold repair every data input arrives this much earlier
# than the SDC says, at each corner, which the route may then take back.
set eco_port_hold_margin_ps 10
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni {clk_core clk_cfg scan_clk}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}[at_mean_arrival clk_core] -min -$eco_port_hold_margin_ps -add_delay $data_inputs

# A hold buffer goes only where setup keeps this margin, which covers the
# estimate of its new wires
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $eco_hold_setup_margin_ps -skip_pin_swap

# Only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires go on every net that gained or lost a pin, or that reaches a cell that
# is new, resized or moved
set changed {}
set cells_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
    if {$master ne [[$inst getMaster] getName]} {
      incr cells_resized
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [$net getITermCount]} {
    dict set changed $name $net
  }
}
set rewired 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set cells_added [expr {[llength [$block getInsts]] - [dict size $placed]}]
puts "eco: $cells_added cells added, $cells_resized resized, [dict size $changed] nets changed,\
      $rewired of them lose their wires"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The design is routed again in a session of its own (eco_route.tcl), so that
# no timer or parasitics are held while the router runs. The router clears
# every wire there and routes from the guides, so that session needs about the
# memory and time of a full detailed route. The repaired figures leave the
# wires of the changed nets out; the routed layout is extracted at sign-off.
set repaired_timing [timing_figures]

set report [open $build_dir/9_eco_repair.txt w]
puts $report [format "%-24s %12s %12s" "" "extracted" "repaired"]
foreach name $figure_names before $routed_timing after $repaired_timing {
  puts $report [format "%-24s %9.1f ps %9.1f ps" $name $before $after]
}
puts $report [format "%-24s %12d" "cells_added"   $cells_added]
puts $report [format "%-24s %12d" "ports_buffered" $ports_buffered]
puts $report [format "%-24s %12d" "cells_resized" $cells_resized]
puts $report [format "%-24s %12d" "nets_changed"  [dict size $changed]]
puts $report [format "%-24s %12d" "nets_rewired"  $rewired]
close $report

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes slow -format full_clock_expanded -digits 1

save_stage 9_eco_repair
