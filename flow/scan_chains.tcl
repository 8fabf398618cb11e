# ==============================================================================
# scan_chains.tcl : scan chains stitched by placed location
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Scan flops whose clock pin the root port reaches through buffers, the root
# mux and clock gates. A clock gate is followed only from its CLK pin, so its
# enable logic is never taken for the tree.
proc scan_tree_flops {root} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $root] getNet]
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  set flops {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set outputs {}
      if {[string match SDF* [$master getName]]} {
        if {$pin eq "CLK"} {
          lappend flops $inst
        }
      } elseif {[$master isBlock]} {
      } elseif {[string match ICG* [$master getName]]} {
        if {$pin eq "CLK"} {
          lappend outputs [[$inst findITerm GCLK] getNet]
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
      }
      foreach output $outputs {
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend frontier $output
        }
      }
    }
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Serpentine over the flops' box: an even number of columns, up the first and
# down the next, so that the chain starts and ends at the south edge. The column
# width sqrt(3 A / n) balances the sideways and the upward part of each hop.
proc scan_serpentine {placed} {
  set xs [lmap item $placed {lindex $item 1}]
  set ys [lmap item $placed {lindex $item 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x1 - $x0) * ($y1 - $y0))}]
  set pitch [expr {sqrt(3.0 * $area / [llength $placed])}]
  set columns [expr {max(2, 2 * round(($x1 - $x0) / (2.0 * $pitch)))}]
  set width [expr {max(1.0, double($x1 - $x0 + 1) / $columns)}]

  set keyed {}
  foreach item $placed {
    lassign $item inst x y
    set column [expr {min($columns - 1, int(($x - $x0) / $width))}]
    set height [expr {$column % 2 ? $y1 - $y : $y - $y0}]
    lappend keyed [list $column $height $x $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Runs between global and detailed placement. The flops of each tree are split
# by x into strips of equal count, one chain each, and every chain is ordered
# along its strip. SDFH has QN only, so the data inverts at every flop.
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]

  set trees {}
  set on_tree [dict create]
  foreach {root count} $::scan_chains {
    set flops [scan_tree_flops $root]
    foreach flop $flops {
      dict incr on_tree [$flop getName]
    }
    lappend trees $root $count $flops
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr scan_flops
    set name [$inst getName]
    set roots [expr {[dict exists $on_tree $name] ? [dict get $on_tree $name] : 0}]
    if {$roots != 1} {
      utl::error FLW 20 "scan flop $name is on $roots clock trees, not one"
    }
  }

  # Split and order
  set chains {}
  foreach {root count flops} $trees {
    set placed {}
    foreach flop $flops {
      set box [$flop getBBox]
      lappend placed [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $total / $count}]
      set last  [expr {($strip + 1) * $total / $count - 1}]
      lappend chains $root [scan_serpentine [lrange $placed $first $last]]
    }
  }

  # Connect
  set scan_en [[$block findBTerm scan_en] getNet]
  set report [open $chain_file w]
  puts $report "# scan chains of [$block getName], written by flow/scan_chains.tcl after global placement"
  puts $report [format "# %-5s %-9s %6s  %s" chain clock order instance]
  set index 0
  set stitched 0
  set enable_buffers 0
  set enable_master [[ord::get_db] findMaster $::scan_enable_buffer]
  foreach {root order} $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    foreach flop $order {
      # Each run of neighbouring flops takes scan_en from a buffer at its
      # centre, so that repair_design sees a few hundred loads on scan_en
      # instead of every flop
      if {$position % $::scan_enable_group == 0} {
        set group [lrange $order $position [expr {$position + $::scan_enable_group - 1}]]
        set x 0
        set y 0
        foreach member $group {
          set box [$member getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_${index}_$position"]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $scan_en
        set enable_net [odb::dbNet_create $block "scan_enable_${index}_$position"]
        [$buffer findITerm Y] connect $enable_net
        incr enable_buffers
      }
      [$flop findITerm SI] connect $previous
      [$flop findITerm SE] connect $enable_net
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain_${index}_$position"]
      }
      set previous [$output getNet]
      puts $report [format "  %-5d %-9s %6d  %s" $index $root $position [$flop getName]]
      incr position
      incr stitched
    }

    # The RTL ties scan_out low, so the port leaves the tie net for the chain
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous
    puts "scan chain $index on $root: $position flops"
    incr index
  }
  close $report

  if {$stitched != $scan_flops} {
    utl::error FLW 21 "$stitched of $scan_flops scan flops are on a chain"
  }
  puts "stitched $stitched scan flops into $index chains, scan_en through $enable_buffers buffers"
}
