# ==============================================================================
# scan_order.tcl : scan chains restitched along the clock tree's leaves
# ==============================================================================

source flow/scan_chains.tcl

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

# Hold and design repair put buffers between a flop's QN and the next SI, so
# single-stage cells are walked through
proc scan_single_stage {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SI pins and scan_out ports that a net reaches through single-stage cells,
# each as a kind (pin or port) and the object
proc scan_successors {net} {
  set found {}
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list pin $iterm]
      } elseif {[scan_single_stage $inst]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set next [$output getNet]
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend frontier $next
          }
        }
      }
    }
  }
  return $found
}

# Loads of a net other than scan pins, reached through single-stage cells
proc scan_functional_loads {net} {
  set found {}
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach bterm [$current getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} continue
      if {![scan_single_stage $inst]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend frontier $next
        }
      }
    }
  }
  return [lsort $found]
}

proc scan_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Flops of one chain in shift order, traced from its scan_in port
proc scan_trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set limit [llength [$block getInsts]]
  while {1} {
    set found [scan_successors $net]
    if {[llength $found] != 1} {
      set names [lmap entry $found {
        lassign $entry kind object
        expr {$kind eq "port" ? [$object getName] : "[[$object getInst] getName]/SI"}
      }]
      utl::error FLW 40 "scan chain $index: net [$net getName] reaches [llength $found] scan pins, not one: [join $names {, }]"
    }
    lassign [lindex $found 0] kind sink
    if {$kind eq "port"} {
      if {[$sink getName] ne "scan_out\[$index\]"} {
        utl::error FLW 41 "scan chain $index ends at [$sink getName]"
      }
      return $flops
    }
    lappend flops [$sink getInst]
    set net [[[$sink getInst] findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > $limit} {
      utl::error FLW 42 "scan chain $index breaks after [llength $flops] flops"
    }
  }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Nets from the clock root down to a flop's leaf, through the tree's buffers
# and clock gates
proc scan_clock_path {net paths} {
  upvar $paths known
  set name [$net getName]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  set above {}
  set driver [scan_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set above [scan_clock_path [[$inst findITerm A] getNet] known]
    } elseif {[string match ICG* $master]} {
      set above [scan_clock_path [[$inst findITerm CLK] getNet] known]
    }
  }
  set path [concat $above [list $name]]
  dict set known $name $path
  return $path
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Chain figures
# ------------------------------------------------------------------------------

# Manhattan length from scan_in through every flop to scan_out in um, the
# hops whose two flops share a leaf net, and the flops
proc scan_chain_figures {index flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [scan_port_center "scan_in\[$index\]"] x y
  set length 0
  set shared 0
  set leaf ""
  foreach flop $flops {
    lassign [scan_center $flop] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    lassign [list $next_x $next_y] x y
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq $leaf} {
      incr shared
    }
    set leaf $clock
  }
  lassign [scan_port_center "scan_out\[$index\]"] next_x next_y
  incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
  return [list [expr {$length / double($dbu)}] $shared [llength $flops]]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Place of a point on a path up the west part of a box and down the east
# part, for an even number of columns
proc scan_path_position {x y box columns} {
  lassign $box x0 y0 x1 y1
  set width [expr {max(1.0, double($x1 - $x0 + 1) / $columns)}]
  set column [expr {min($columns - 1, int(($x - $x0) / $width))}]
  set height [expr {$column % 2 ? $y1 - $y : $y - $y0}]
  return [expr {$column * double($y1 - $y0 + 1) + $height}]
}

# The flops of one tree are split into strips of equal count by the x of
# their leaf's centre, so that a leaf is cut only where one chain ends. Each
# strip is walked depth first down the clock tree. The branches below a net
# follow each other by where the centre of their flops falls on the strip's
# path, up its west half and down its east half, and the flops of a leaf
# follow the leaf's own serpentine. Neighbours so share a leaf or the nearest
# common branch, and the chain still starts and ends at the south edge.
proc scan_leaf_order {flops count} {
  set paths {}
  set leaf_x {}
  set leaf_count {}
  set entries {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    set path [scan_clock_path $leaf paths]
    lassign [scan_center $flop] x y
    dict incr leaf_count [$leaf getName]
    dict incr leaf_x [$leaf getName] $x
    lappend entries [list $flop $x $y $path [$flop getName]]
  }

  set keyed {}
  foreach entry $entries {
    set leaf [lindex $entry 3 end]
    lappend keyed [list {*}$entry [expr {[dict get $leaf_x $leaf] / [dict get $leaf_count $leaf]}]]
  }
  set keyed [lsort -index 4 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -index {3 end} $keyed]
  set keyed [lsort -integer -index 5 $keyed]

  set chains {}
  set total [llength $keyed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $keyed $first $last]

    # Each leaf's own serpentine
    set by_leaf {}
    foreach entry $members {
      dict lappend by_leaf [lindex $entry 3 end] [lrange $entry 0 2]
    }
    set rank {}
    dict for {leaf placed} $by_leaf {
      set position 0
      foreach flop [scan_serpentine $placed] {
        dict set rank $flop $position
        incr position
      }
    }

    # Centre of the strip's flops below each net, and its place on a coarse
    # serpentine of the strip
    set xs [lmap entry $members {lindex $entry 1}]
    set ys [lmap entry $members {lindex $entry 2}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set below {}
    foreach entry $members {
      lassign $entry flop x y path
      foreach net $path {
        if {![dict exists $below $net]} {
          dict set below $net {0 0 0}
        }
        lassign [dict get $below $net] sum_x sum_y number
        dict set below $net [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$number + 1}]]
      }
    }
    set place {}
    dict for {net sums} $below {
      lassign $sums sum_x sum_y number
      dict set place $net [scan_path_position [expr {double($sum_x) / $number}] [expr {double($sum_y) / $number}] \
        $box 2]
    }

    set sorted {}
    foreach entry $members {
      set key {}
      foreach net [lindex $entry 3] {
        lappend key [format "%014.1f %s" [dict get $place $net] $net]
      }
      lappend key [format "%012d" [dict get $rank [lindex $entry 0]]]
      lappend sorted [list [join $key |] [lindex $entry 0]]
    }
    lappend chains [lmap entry [lsort -index 0 $sorted] {lindex $entry 1}]
  }
  return $chains
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# A net left without loads goes, with the buffer that drives it, and so on up
# to the flop output
proc scan_drop_unloaded {net} {
  set dropped 0
  while {1} {
    if {[llength [$net getBTerms]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} break
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_single_stage [$driver getInst]]} break
    set inst [$driver getInst]
    set input [first_input $inst]
    set above [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
    if {$above eq "NULL"} break
    set net $above
  }
  return $dropped
}

# Runs on the built tree, ahead of the post-tree repair. The chains keep
# their number and clock root. The first flop of a chain takes the net that
# fed the old first SI, so any port buffer stays, and the pin that led to
# scan_out moves to the new last flop. Buffers that served only the old hops
# are removed, and hold repair later works on the new ones.
proc order_scan_chains_by_leaf {chain_file} {
  set block [ord::get_db_block]

  # Present chains
  set old {}
  set total 0
  set chain_count 0
  foreach {root count} $::scan_chains {
    incr chain_count $count
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops [scan_trace_chain $index]
    dict set old $index $flops
    incr total [llength $flops]
  }

  set chains {}
  set index 0
  foreach {root count} $::scan_chains {
    set flops [scan_tree_flops $root]
    set listed 0
    for {set strip 0} {$strip < $count} {incr strip} {
      incr listed [llength [dict get $old [expr {$index + $strip}]]]
    }
    if {$listed != [llength $flops]} {
      utl::error FLW 43 "$root clocks [llength $flops] scan flops, its chains hold $listed"
    }
    foreach order [scan_leaf_order $flops $count] {
      lappend chains $index $root $order
      incr index
    }
  }

  # Ends of the present chains, taken before any pin moves, and each flop's
  # present predecessor and functional loads. The walk back from scan_out
  # stops at a net with other loads. Repair can buffer the last flop's wire to
  # the port and hang the flop's own loads on the port's net, and in run 034
  # moving that buffer moved them to the new last flop as well.
  set ends {}
  set before {}
  set functional {}
  foreach {index root order} $chains {
    set previous_flops [dict get $old $index]
    set head [[[lindex $previous_flops 0] findITerm SI] getNet]
    set tail [$block findBTerm "scan_out\[$index\]"]
    set net [$tail getNet]
    while {[scan_load_count $net] == 1} {
      set driver [scan_driver $net]
      if {$driver eq "" || ![scan_single_stage [$driver getInst]]} break
      set tail [first_input [$driver getInst]]
      set net [$tail getNet]
    }
    dict set ends $index [list $head $tail]
    set previous "scan_in $index"
    foreach flop $previous_flops {
      dict set before [$flop getName] $previous
      dict set functional [$flop getName] [scan_functional_loads [[$flop findITerm QN] getNet]]
      set previous [$flop getName]
    }
  }

  # Connect. A hop that stays keeps its pin, with any hold buffers on it.
  set touched {}
  set figures {}
  set moved 0
  foreach {index root order} $chains {
    lassign [dict get $ends $index] head tail
    set previous $head
    set previous_name "scan_in $index"
    foreach flop $order {
      if {[dict get $before [$flop getName]] ne $previous_name} {
        set input [$flop findITerm SI]
        lappend touched [[$input getNet] getName]
        $input disconnect
        $input connect $previous
        incr moved
      }
      set previous [[$flop findITerm QN] getNet]
      set previous_name [$flop getName]
    }
    if {[$tail getNet] ne $previous} {
      set left [$tail getNet]
      $tail disconnect
      $tail connect $previous
      incr moved

      # A net that the port leaves keeps its loads, and loses the port's name
      # so that the written netlist holds one net of that name
      if {[string match *dbBTerm $tail] && [$left getName] eq [$tail getName]} {
        $left rename "[$tail getName]_restitched"
      }
      lappend touched [$left getName]
    }
    lappend figures $index $root [scan_chain_figures $index [dict get $old $index]] [scan_chain_figures $index $order]
  }
  set dropped 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr dropped [scan_drop_unloaded $net]
    }
  }

  # Check against a fresh trace, and every flop against its functional loads
  foreach {index root order} $chains {
    if {[scan_trace_chain $index] ne $order} {
      utl::error FLW 44 "scan chain $index does not trace in the order written"
    }
    foreach flop $order {
      set loads [scan_functional_loads [[$flop findITerm QN] getNet]]
      if {$loads ne [dict get $functional [$flop getName]]} {
        utl::error FLW 60 "[$flop getName] drives other functional loads after the restitch:\
          [llength $loads] against [llength [dict get $functional [$flop getName]]]"
      }
    }
  }

  set report [open $chain_file w]
  puts $report "# scan chains of [$block getName], written by flow/scan_order.tcl on the built clock tree"
  puts $report [format "# %-5s %-9s %6s  %s" chain clock order instance]
  foreach {index root order} $chains {
    set position 0
    foreach flop $order {
      puts $report [format "  %-5d %-9s %6d  %s" $index $root $position [$flop getName]]
      incr position
    }
  }
  close $report

  set length_before 0
  set length_after 0
  set shared_before 0
  set shared_after 0
  foreach {index root before after} $figures {
    lassign $before length shared
    lassign $after new_length new_shared flops
    set length_before [expr {$length_before + $length}]
    set length_after [expr {$length_after + $new_length}]
    incr shared_before $shared
    incr shared_after $new_shared
    puts [format "scan chain %d on %-8s %5d flops, %8.1f to %8.1f um, %5d to %5d hops within a leaf" \
      $index $root $flops $length $new_length $shared $new_shared]
  }
  puts [format "scan chains by leaf: %d flops, %d SI pins moved, %.1f to %.1f um, %d to %d hops within a leaf, %d buffers removed" \
    $total $moved $length_before $length_after $shared_before $shared_after $dropped]
}

# ------------------------------------------------------------------------------
# Chain list against a database
# ------------------------------------------------------------------------------

# Every chain of the database, traced from its port, must hold the listed
# flops in the listed order
proc scan_check_list {chain_file} {
  set block [ord::get_db_block]
  set listed {}
  set file [open $chain_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields chain clock order name
    if {[llength $fields] != 4 || ![string is digit -strict $chain] || ![string is digit -strict $order]
        || $order != [llength [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]]} {
      close $file
      utl::error FLW 45 "$chain_file:$number: unparsed line or order out of turn"
    }
    dict lappend listed $chain $name
  }
  close $file

  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  if {$chain_count == 0 || [dict size $listed] != $chain_count} {
    utl::error FLW 46 "$chain_file lists [dict size $listed] chains, the database has $chain_count"
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $listed $index]} {
      utl::error FLW 47 "$chain_file lists no chain $index"
    }
    set traced [lmap flop [scan_trace_chain $index] {$flop getName}]
    set expected [dict get $listed $index]
    if {$traced ne $expected} {
      set position 0
      while {[lindex $traced $position] eq [lindex $expected $position]} {
        incr position
      }
      utl::error FLW 48 "scan chain $index differs from $chain_file at position $position:\
        [lindex $traced $position] in the database, [lindex $expected $position] in the list"
    }
  }
  puts "chain trace: $chain_count chains in the database as listed"
}
