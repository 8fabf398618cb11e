# ==============================================================================
# eco_swap.tcl : threshold-voltage swap on the routed database
# ==============================================================================

source flow/common.tcl
source flow/extract.tcl

foreach input [list $build_dir/9_eco.odb $rcx_rules] {
  if {![file readable $input]} {
    utl::error FLW 63 "swap input $input is missing"
  }
}

# The kit's three flavours of a cell differ only in their implant layers, so a
# swap keeps every pin and wire. The ECO route had moved most wires (run 034:
# -2.9 ps after the ECO repair, -25.4 ps at sign-off), and this stage times the
# wires that sign-off reads and changes none of them.

# The swaps are chosen in a session of its own and applied here to the database
# as read, because the timer's route callbacks dropped the wires of every net on
# a swapped cell (run 035: 264 nets open).
set spef $build_dir/9_eco_swap_input.spef
set swap_file $build_dir/9_eco_swap_cells.txt
set choosing [info exists ::env(ECO_SWAP_CHOOSE)]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

if {!$choosing} {
  extract_routed $build_dir/9_eco.odb $spef
  file delete $swap_file
}

set clock_tree_built 1
open_stage $build_dir/9_eco.odb
# A swap keeps each cell's function and drive, so the weak cells that the
# other stages bar may change flavour here. Clock gates keep theirs.
set_dont_use {ICG*}
read_spef -corner slow $spef
read_spef -corner fast $spef

proc swap_figures {} {
  set figures [list [slack slow max] [negative_total slow max] [slack slow min] [slack fast min] \
                    [sta::max_slew_violation_count]]
  foreach figure $figures {
    if {![string is double -strict $figure] || abs($figure) >= 1e9} {
      utl::error FLW 65 "timing figures are incomplete: $figures"
    }
  }
  return $figures
}
set routed [swap_figures]

# Masters, connections and routed nets before the swaps
set block [ord::get_db_block]
set masters {}
set connections {}
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed_nets $net
  }
}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}

# Choice of the swaps, for setup and then for slew
if {$choosing} {
  # A swap marks its nets for the global router, which must hold the routes.
  # The last pass of the repair sizes cells and swaps pins even when the
  # sequence names swaps alone (run 034's database: 6 cells sized), so it is
  # left out.
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -repair_tns 100 \
    -setup_margin $eco_swap_setup_margin_ps -max_passes $eco_swap_passes

  # Each pin over the slew limit gets a faster driver. The stage reads the wires
  # that sign-off extracts, so the limit needs no margin. Tie cells are left
  # alone, because their nets are constant and sign-off reads no slew there.
  proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set log [utl::teeStringEnd]
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $log] {
      lappend pins $pin
    }
    return [lsort -unique $pins]
  }

  set slew_swaps 0
  foreach pin_name [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [[sta::sta_to_db_inst [$driver instance]] getName]
      set master [[[$block findInst $inst] getMaster] getName]
      if {[string match TIE* $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL"} continue
      [$block findInst $inst] swapMaster $faster
      incr slew_swaps
    }
  }
  set slew_left [llength [slew_violators]]

  # The chosen flavours, with the figures and counts of this session
  set channel [open $swap_file w]
  puts $channel [list figures [swap_figures] slew_swaps $slew_swaps slew_left $slew_left]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
      puts $channel [list [$inst getName] $master]
    }
  }
  close $channel
  exit
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set ::env(ECO_SWAP_CHOOSE) 1
exec openroad -no_init -no_splash -exit -threads [thread_count] flow/eco_swap.tcl >@ stdout 2>@ stderr
unset ::env(ECO_SWAP_CHOOSE)
if {![file readable $swap_file]} {
  utl::error FLW 70 "the session that chooses the swaps wrote no $swap_file"
}
set channel [open $swap_file]
set chosen [split [string trim [read $channel]] \n]
close $channel
set counts [lindex $chosen 0]
dict with counts {}
foreach line [lrange $chosen 1 end] {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Every cell keeps its footprint and every pin its net, or the wires would no
# longer match the netlist
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 67 "the swap stage added $name"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_(L|R|SL)$} $before {}] ne [regsub {_(L|R|SL)$} $after {}]} {
      utl::error FLW 68 "$name changed from $before to $after, which is not a threshold-voltage swap"
    }
    incr swapped
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set key $name/[[$iterm getMTerm] getName]
    if {($net eq "NULL") != ![dict exists $connections $key]
        || ($net ne "NULL" && [dict get $connections $key] ne [$net getName])} {
      utl::error FLW 69 "pin $key changed its net"
    }
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 67 "the swap stage removed cells"
}
set unrouted 0
foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 64 "$unrouted nets lost their wires in the swap stage"
}
set result [swap_figures]

set report [open $build_dir/9_eco_swap.txt w]
puts $report [format "%-24s %12s %12s" "" "routed" "swapped"]
foreach name {setup_wns_slow setup_tns_slow hold_wns_slow hold_wns_fast slew_violations} \
        before $routed after $result {
  puts $report [format "%-24s %12.1f %12.1f" $name $before $after]
}
puts $report [format "%-24s %12d" "cells_swapped" $swapped]
puts $report [format "%-24s %12d" "slew_swaps" $slew_swaps]
puts $report [format "%-24s %12d" "slew_pins_left" $slew_left]
close $report

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -violators

# A swap may shorten a hold path, and this stage has no hold repair
if {[lindex $result 2] < 0 || [lindex $result 3] < 0} {
  utl::error FLW 66 "the swaps broke hold: [lindex $result 2] ps at SS, [lindex $result 3] ps at FF"
}

save_stage 9_eco_swap
