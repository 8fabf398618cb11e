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
set shift_file $build_dir/9_eco_swap_shift_hold.txt
set choosing [info exists ::env(ECO_SWAP_CHOOSE)]
set measuring [info exists ::env(ECO_SWAP_SHIFT)]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

if {!$choosing && !$measuring} {
  extract_routed $build_dir/9_eco.odb $spef
  file delete $swap_file $shift_file
}

set clock_tree_built 1
open_stage $build_dir/9_eco.odb
# A swap keeps each cell's function and drive, so the weak cells that the
# other stages bar may change flavour here. Clock gates keep theirs.
set_dont_use {ICG*}
read_spef -corner slow $spef
read_spef -corner fast $spef

# Shift-mode hold of each register, the least over its data and scan inputs at
# either corner, for the later capture clocks below. This session reads the
# shift-mode constraints. OpenSTA passes no clock edge through a clock gate
# whose SE is held at 1, which would leave the gated registers untimed, so
# scan_en is left free here: the gates then pass the clock, and the scan
# inputs are timed as in shift mode. A register with no figure is written as
# 'none', and its leaf is left alone.
if {$measuring} {
  unset_case_analysis [get_ports scan_en]
  set channel [open $shift_file.part w]
  set registers 0
  set timed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set least none
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] eq "SE"} continue
      set hold [get_property $pin slack_min]
      if {[string is double -strict $hold] && abs($hold) < 1e9 && ($least eq "none" || $hold < $least)} {
        set least $hold
      }
    }
    puts $channel [list [$inst getName] $least]
    incr registers
    if {$least ne "none"} {
      incr timed
    }
  }
  close $channel
  if {!$timed} {
    utl::error FLW 71 "no register of $registers has a shift-mode hold figure"
  }
  puts "shift-mode hold figures for $timed of $registers registers"
  file rename -force $shift_file.part $shift_file
  exit
}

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

  # Later capture clocks. Where a failing path's capture register hangs on a
  # clock leaf buffer, the buffer's next slower flavour (SL to L to R) delays
  # the clock at that leaf's registers. It stays only if the total and worst
  # setup slack improve, hold in the functional mode stays at its margin or
  # where it was, the leaf's output slew stays within its bound, and each of
  # the leaf's registers keeps its shift-mode hold beyond the delay added
  # there, which is read as the gain at the failing endpoint.
  set shift_hold {}
  set channel [open $shift_file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name hold
    dict set shift_hold $name $hold
  }
  close $channel
  proc later_flavour {master} {
    if {![regexp {^(BUFx\w+_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
      return NULL
    }
    return [[ord::get_db] findMaster $stem[dict get {SL L L R} $flavour]]
  }
  # Latest clock arrival of a clock pin in ps, over the clock paths of every
  # loaded corner, which is the slow corner's
  proc clock_late {pin} {
    set late ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
    $paths finish
    return $late
  }

  # A later leaf must stay within the skew limit of the earliest register or
  # macro clock pin of either clock. The macros' internal delay is left out,
  # which makes the bound tighter.
  sta::worst_slack_cmd max
  set earliest ""
  set unclocked 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set late [clock_late $pin]
    if {$late eq ""} {
      incr unclocked
    } elseif {$earliest eq "" || $late < $earliest} {
      set earliest $late
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 73 "no register clock pin has a clock arrival"
  }
  set latest_bound [expr {$earliest + $clock_skew_max_ps - $eco_skew_skew_margin_ps}]
  puts [format "later clocks: earliest clock pin %.1f ps at SS, leaves bound to %.1f ps, %d pins without a clock" \
          $earliest $latest_bound $unclocked]

  set leaf_delay {}
  set leaf_swaps 0
  for {set round 0} {$round < $eco_skew_rounds && [slack slow max] < 0} {incr round} {
    # Names only, since a swap frees the paths that the timer found
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $eco_skew_endpoints \
                        -endpoint_path_count 1 -slack_max 0] {
      set clock_pin [get_property $path_end endpoint_clock_pin]
      if {$clock_pin eq ""} continue
      lappend candidates [list [get_full_name [get_property $path_end endpoint]] [get_full_name $clock_pin]]
    }
    set tried {}
    foreach candidate $candidates {
      lassign $candidate endpoint_name clock_pin_name
      set endpoint [get_pins $endpoint_name]
      set clock_net [get_nets -of_objects [get_pins $clock_pin_name]]
      set driver [get_pins -of_objects $clock_net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      # Database names, whose brackets are escaped
      set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set leaf_name [$leaf getName]
      if {[dict exists $tried $leaf_name]} continue
      dict set tried $leaf_name 1
      set later [later_flavour [[$leaf getMaster] getName]]
      if {$later eq "NULL"} continue
      # Only a leaf of registers whose shift-mode hold is known, and of the
      # tree builder's dummy loads, whose outputs are open
      set known 1
      set least_shift 1e30
      set register_pins {}
      foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
        set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $shift_hold [$sink getName]]} {
          lappend register_pins $pin
          set hold [dict get $shift_hold [$sink getName]]
          if {$hold eq "none"} {
            set known 0
          } else {
            set least_shift [expr {min($least_shift, $hold)}]
          }
          continue
        }
        foreach iterm [$sink getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set known 0
          }
        }
      }
      if {!$known} continue

      set before [list [slack slow max] [negative_total slow max] [slack slow min] [slack fast min] \
                    [get_property $endpoint slack_max]]
      set old_master [$leaf getMaster]
      $leaf swapMaster $later
      set after [list [slack slow max] [negative_total slow max] [slack slow min] [slack fast min] \
                   [get_property $endpoint slack_max]]
      lassign $before wns tns hold_slow hold_fast end_slack
      lassign $after new_wns new_tns new_hold_slow new_hold_fast new_end_slack
      set delay [expr {$new_end_slack - $end_slack}]
      if {[dict exists $leaf_delay $leaf_name]} {
        set delay [expr {$delay + [dict get $leaf_delay $leaf_name]}]
      }
      set slew [get_property $driver slew_max]
      set latest ""
      foreach pin $register_pins {
        set late [clock_late $pin]
        if {$late ne "" && ($latest eq "" || $late > $latest)} {
          set latest $late
        }
      }
      if {$latest eq ""} {
        set latest 1e30
      }
      set keep [expr {$new_end_slack > $end_slack + 0.5
                      && $new_wns >= $wns - 0.01 && $new_tns > $tns + 0.5
                      && $new_hold_slow >= min($hold_slow, $hold_margin_ps)
                      && $new_hold_fast >= min($hold_fast, $hold_margin_ps)
                      && $slew <= $eco_skew_max_slew_ps
                      && $least_shift >= $delay + $eco_skew_hold_margin_ps
                      && $latest <= $latest_bound}]
      puts [format "later clock %s %s: end %.1f to %.1f, worst %.1f to %.1f, total %.1f to %.1f, hold %.1f/%.1f to %.1f/%.1f, slew %.1f, shift hold %.1f for %.1f added, latest clock %.1f: %s" \
              $leaf_name [$later getName] $end_slack $new_end_slack $wns $new_wns $tns $new_tns \
              $hold_slow $hold_fast $new_hold_slow $new_hold_fast $slew $least_shift $delay $latest \
              [expr {$keep ? "kept" : "undone"}]]
      if {$keep} {
        dict set leaf_delay $leaf_name $delay
        incr leaf_swaps
      } else {
        $leaf swapMaster $old_master
      }
    }
  }

  # Faster capture registers. The swaps above change the cells of a failing
  # path but never its capture register, whose setup time is shorter in a
  # faster flavour (run 043: cfg_res_gain[228] from -2.1 to +1.7 ps as SL). A
  # swap stays on the terms of the later clocks, and each register input whose
  # hold it shortens, its own and those that its outputs reach through buffers
  # and inverters (the scan path), must keep its shift-mode hold beyond that
  # loss by the margin.
  proc hold_inputs {cell} {
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    for {set depth 0} {$depth < 8 && [llength $outputs]} {incr depth} {
      set next {}
      foreach output $outputs {
        foreach net [get_nets -quiet -of_objects $output] {
          foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set sink [get_cells -of_objects $load]
            if {[[[sta::sta_to_db_inst $sink] getMaster] isSequential]} {
              lappend inputs $load
            } elseif {[regexp {^(BUF|INV|HB)} [get_property $sink ref_name]]} {
              lappend next {*}[get_pins -of_objects $sink -filter "direction == output"]
            }
          }
        }
      }
      set outputs $next
    }
    return $inputs
  }

  set capture_swaps 0
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $eco_skew_endpoints \
                      -endpoint_path_count 1 -slack_max 0] {
    lappend candidates [get_full_name [get_property $path_end endpoint]]
  }
  foreach endpoint_name $candidates {
    set endpoint [get_pins $endpoint_name]
    set cell [get_cells -of_objects $endpoint]
    set inst [sta::sta_to_db_inst $cell]
    set old_master [$inst getMaster]
    if {![$old_master isSequential] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$old_master getName] -> stem]} continue
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} continue

    # Inputs without a finite hold figure, such as SE, are left out
    set inputs {}
    set hold_before {}
    foreach pin [hold_inputs $cell] {
      set hold [get_property $pin slack_min]
      if {[string is double -strict $hold] && abs($hold) < 1e9} {
        lappend inputs $pin
        lappend hold_before $hold
      }
    }
    set before [list [slack slow max] [negative_total slow max] [slack slow min] [slack fast min] \
                  [get_property $endpoint slack_max]]
    $inst swapMaster $faster
    set after [list [slack slow max] [negative_total slow max] [slack slow min] [slack fast min] \
                 [get_property $endpoint slack_max]]
    lassign $before wns tns hold_slow hold_fast end_slack
    lassign $after new_wns new_tns new_hold_slow new_hold_fast new_end_slack

    set shift_kept 1
    set least_shift 1e30
    foreach pin $inputs old $hold_before {
      set register [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || abs($hold) >= 1e9} {
        set shift_kept 0
        continue
      }
      set loss [expr {$old - $hold}]
      if {$loss <= 0} continue
      if {![dict exists $shift_hold $register] || [dict get $shift_hold $register] eq "none"} {
        set shift_kept 0
        continue
      }
      set left [expr {[dict get $shift_hold $register] - $loss}]
      set least_shift [expr {min($least_shift, $left)}]
      if {$left < $eco_skew_hold_margin_ps} {
        set shift_kept 0
      }
    }
    set keep [expr {$new_end_slack > $end_slack + 0.5
                    && $new_wns >= $wns - 0.01 && $new_tns > $tns + 0.5
                    && $new_hold_slow >= min($hold_slow, $hold_margin_ps)
                    && $new_hold_fast >= min($hold_fast, $hold_margin_ps)
                    && $shift_kept}]
    puts [format "faster capture %s %s: end %.1f to %.1f, worst %.1f to %.1f, total %.1f to %.1f, hold %.1f/%.1f to %.1f/%.1f, least shift hold left %.1f on %d inputs: %s" \
            [$inst getName] [$faster getName] $end_slack $new_end_slack $wns $new_wns $tns $new_tns \
            $hold_slow $hold_fast $new_hold_slow $new_hold_fast $least_shift [llength $inputs] \
            [expr {$keep ? "kept" : "undone"}]]
    if {$keep} {
      incr capture_swaps
    } else {
      $inst swapMaster $old_master
    }
  }

  # The chosen flavours, with the figures and counts of this session
  set channel [open $swap_file w]
  puts $channel [list figures [swap_figures] slew_swaps $slew_swaps slew_left $slew_left leaf_swaps $leaf_swaps \
                         capture_swaps $capture_swaps]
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

set ::env(ECO_SWAP_SHIFT) 1
set func_sdc $::env(SDC_FILE)
set ::env(SDC_FILE) constraints/shift.sdc
exec openroad -no_init -no_splash -exit -threads [thread_count] flow/eco_swap.tcl >@ stdout 2>@ stderr
set ::env(SDC_FILE) $func_sdc
unset ::env(ECO_SWAP_SHIFT)
if {![file readable $shift_file]} {
  utl::error FLW 72 "the shift-mode session wrote no $shift_file"
}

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

# Worst capacitance slack over both corners. The violator count and the
# violator list of report_check_types miss a pin at the fast corner that the
# plain report shows over its limit (run 050: _271556_/Y, 23.20 fF at FF
# against 23.04, count 0), so the plain report's one line is read.
proc capacitance_slack {} {
  utl::teeStringBegin
  report_check_types -max_capacitance
  set log [utl::teeStringEnd]
  if {![regexp -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $log -> pin slack]} {
    utl::error FLW 78 "no capacitance figure in the report:\n$log"
  }
  return [list $pin $slack]
}
lassign [capacitance_slack] cap_pin cap_slack

set report [open $build_dir/9_eco_swap.txt w]
puts $report [format "%-24s %12s %12s" "" "routed" "swapped"]
foreach name {setup_wns_slow setup_tns_slow hold_wns_slow hold_wns_fast slew_violations} \
        before $routed after $result {
  puts $report [format "%-24s %12.1f %12.1f" $name $before $after]
}
puts $report [format "%-24s %12d" "cells_swapped" $swapped]
puts $report [format "%-24s %12d" "slew_swaps" $slew_swaps]
puts $report [format "%-24s %12d" "slew_pins_left" $slew_left]
puts $report [format "%-24s %12d" "later_clock_leaves" $leaf_swaps]
puts $report [format "%-24s %12d" "faster_captures" $capture_swaps]
puts $report [format "%-24s %12.2f fF at %s" "capacitance_slack" $cap_slack $cap_pin]
close $report

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -violators

# A swap may shorten a hold path, and this stage has no hold repair. A hold
# miss that the route left, and the swaps did not deepen, goes on to sign-off
# (run 040 stopped here on -4.0 ps at FF that its ECO route had left).
foreach index {2 3} corner {SS FF} {
  set before [lindex $routed $index]
  set after  [lindex $result $index]
  if {$after < 0 && $after < $before} {
    utl::error FLW 66 [format "the swaps broke hold at %s: %.1f ps routed, %.1f ps after the swaps" $corner $before $after]
  }
  if {$after < 0} {
    utl::warn FLW 77 [format "hold at %s is %.1f ps, missed before the swaps (%.1f ps routed)" $corner $after $before]
  }
}
if {$cap_slack < 0} {
  utl::warn FLW 79 [format "%s is %.2f fF over its capacitance limit, which the ECO repair's margin did not cover" \
                      $cap_pin [expr {-$cap_slack}]]
}

save_stage 9_eco_swap
