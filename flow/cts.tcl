# ==============================================================================
# cts.tcl : clock trees, SRAM clock pins and post-tree repair
# ==============================================================================

source flow/common.tcl
source flow/scan_order.tcl
open_stage $build_dir/6_repair.odb

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers that drive them, and the 50 ps hold at their inputs
# would then take thousands of buffers. Their clock pins are disconnected here
# and joined to the register tree's leaves once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  set inputs {}
  set clocks {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend clocks [sta::sta_to_db_pin $pin]
    } else {
      lappend inputs $pin
    }
  }
  if {![llength $clocks]} {
    utl::error FLW 30 "[$inst getName] has no clock pin"
  }

  # Registers that drive the macro's inputs
  set drivers {}
  foreach start [sta::find_fanin_pins $inputs 1 1 0 0 0 0] {
    if {[catch {sta::sta_to_db_inst [$start instance]} driver]} continue
    if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} {
      dict set drivers $driver 1
    }
  }
  foreach iterm $clocks {
    lappend sram_pins [list $iterm [$iterm getNet] [dict keys $drivers]]
    $iterm disconnect
  }
}
puts "[llength $sram_pins] SRAM clock pins off the tree"

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The cells from a clock port through its input buffers to the root mux
proc root_cells {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set cells {}
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} break
    }
    set inst [$iterm getInst]
    lappend cells $inst
    if {![is_buffer $inst]} break
    set net [output_net $inst]
  }
  return $cells
}

# The placer leaves each root mux (an AO21x1) wherever its other inputs pull
# it, and its long output wire cost 150 ps of latency. The mux and the port's
# buffers are moved beside the clock pin, in faster cells, and a strong buffer
# takes the load until each arm of the trunk gets a driver of its own.
# The tree builder skips a net whose driver is one of its own buffers, so this
# one is of another size.
set dbu [$block getDbUnitsPerMicron]
foreach port {clk_core clk_cfg} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {round(($core_margin + $pin_channel / 2) * $dbu)}]
  set cells [root_cells $port]
  foreach inst $cells {
    $inst setLocation $x $y
    if {[is_buffer $inst]} {
      regsub {_[A-Z]+$} [[$inst getMaster] getName] _SL master
    } else {
      set master $clock_root_mux
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  insert_buffer -net [[output_net [lindex $cells end]] getName] -buffer_cell $clock_root_driver \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name root_driver_$port -net_name root_net_$port
  foreach iterm [[output_net [lindex $cells end]] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set root_drivers $port [$iterm getInst]
    }
  }
}

# ------------------------------------------------------------------------------
# Arms of the L
# ------------------------------------------------------------------------------

# The notch is the placement blockage over the core's north-east corner. Its
# lower left corner is the inside corner of the L, which parts the core into
# the west arm, the south arm and the corner between them.
set core_box [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] >= [$core_box xMax] && [$box yMax] >= [$core_box yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  utl::error FLW 32 "no blockage covers the north-east corner of the core"
}
set inside_x [$notch xMin]
set inside_y [$notch yMin]
puts [format "inside corner of the L at (%.1f, %.1f)" [expr {$inside_x / double($dbu)}] [expr {$inside_y / double($dbu)}]]

set arm_boxes [dict create \
  corner [list [$core_box xMin] [$core_box yMin] $inside_x          $inside_y] \
  west   [list [$core_box xMin] $inside_y         $inside_x          [$core_box yMax]] \
  south  [list $inside_x         [$core_box yMin] [$core_box xMax]   $inside_y]]

proc arm_of {x y} {
  if {$x >= $::inside_x} {
    return south
  }
  return [expr {$y >= $::inside_y ? "west" : "corner"}]
}

# Each arm is cut into a grid of tiles no wider than clock_tile_um, and each
# tile gets a tap. A tile is named by its arm, column and row.
set tile_size [expr {$clock_tile_um * $dbu}]
proc tile_of {x y} {
  set arm [arm_of $x $y]
  lassign [dict get $::arm_boxes $arm] x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / double($::tile_size)))}]
  set rows    [expr {int(ceil(($y1 - $y0) / double($::tile_size)))}]
  set column [expr {min($columns - 1, int(($x - $x0) * $columns / double($x1 - $x0)))}]
  set row    [expr {min($rows - 1, int(($y - $y0) * $rows / double($y1 - $y0)))}]
  return ${arm}_${column}_$row
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The placer leaves each gate beside the clock root, which is its strongest
# pull, while its registers may spread over the whole die. A gate whose
# registers lie in more than one tile is copied, with the same enable and test
# pins, for each tile that holds at least clock_gate_split_min of them, and the
# few elsewhere stay with the tile that holds the most. Every gate then sits at
# the centroid of its own registers, where the tree below it starts, in a
# stronger cell of the same function.
#
# A small group further than clock_gate_split_reach_um from the main one gets
# a copy as well. Left with the main group, it shares leaves with registers
# across the inside corner of the L. In run 017 such leaves of solver lane 0
# ran 125 um and clocked the latest registers (590 ps at SS), and a repeater
# that repair_clock_nets put on one left the registers ahead of it the
# earliest (455 ps).
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Clock gates above a gate, through buffers
proc gate_depth {inst} {
  set depth 0
  while {1} {
    set pin [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
    set inst [net_driver [$iterm getNet]]
    if {$inst eq ""} break
    if {[is_clock_gate $inst]} {
      incr depth
    } elseif {![is_buffer $inst]} {
      break
    }
  }
  return $depth
}

# Inner gates go first, so that their copies are shared out among the copies
# of the gate above them like its registers
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
set gates [lmap entry [lsort -integer -decreasing -index 0 $gates] {lindex $entry 1}]
set gate_reach [expr {$clock_gate_split_reach_um * $dbu}]
set copies 0
foreach inst $gates {
  set net [output_net $inst]
  if {$net eq ""} continue
  set by_tile {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend by_tile [tile_of {*}[iterm_center $iterm]] $iterm
  }
  if {![dict size $by_tile]} continue
  $inst swapMaster $gate_master

  set main ""
  dict for {tile iterms} $by_tile {
    if {$main eq "" || [llength $iterms] > [llength [dict get $by_tile $main]]} {
      set main $tile
    }
  }
  lassign [centroid [dict get $by_tile $main]] main_x main_y
  set parts [dict create $main {}]
  dict for {tile iterms} $by_tile {
    lassign [centroid $iterms] x y
    set distance [expr {abs($x - $main_x) + abs($y - $main_y)}]
    set part [expr {[llength $iterms] >= $clock_gate_split_min || $distance > $gate_reach ? $tile : $main}]
    dict lappend parts $part {*}$iterms
  }

  dict for {tile iterms} $parts {
    set gate $inst
    if {$tile ne $main} {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_$tile"]
      foreach iterm [$inst getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
          set copy_net [odb::dbNet_create $block "[$net getName]_$tile"]
          $copy_net setSigType CLOCK
          [$gate findITerm $mterm] connect $copy_net
        } else {
          [$gate findITerm $mterm] connect [$iterm getNet]
        }
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    lassign [centroid $iterms] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "%-56s %-10s at (%6.1f, %6.1f) for %d registers" [$gate getName] $tile \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $iterms]]
  }
}
puts "$copies clock gate copies"

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------

# A point inside a macro or its halo moves to the nearest edge of that halo
set macro_boxes {}
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc microns {point} {
  return [list [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

proc bbox_center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc load_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [iterm_name $iterm]]
  }
  return $pins
}

# A buffer at a location that takes over the given loads of a net
proc buffer_loads {net iterms cell location name} {
  insert_buffer -net [$net getName] -load_pins [load_pins $iterms] -buffer_cell $cell \
    -location [microns [clear_of_macros {*}$location]] -buffer_name $name -net_name ${name}_net
  return [net_driver [[lindex $iterms 0] getNet]]
}

# The registers of each tile move to a tap buffer at the centre of their
# bounding box, where the tree builder will start the tile's tree. A tile that
# holds clock gates gets a head buffer at the centre of its sinks, which drives
# the tap and the gates. The heads and the taps of the other tiles hang on a hub
# at the centre of the arm's sinks, which is fed from the root driver at the
# clock pin by repeaters spaced evenly on the straight line between the two.
# Each tile so gets a short tree of its own instead of one tree for the whole
# die, and a gate starts its branch one stage after its tile's head, as the
# tap does.
#
# In run 024 the south hub drove its 4 taps and 24 gates over the whole arm,
# and the wire to the farthest of them took 25 ps at SS after routing, with a
# slew that slowed the next stage by another 15 ps. A head keeps the hub's
# wires to one per tile and each gate's wire within its tile.
set tree_nets {}
set hubs {}
foreach port {clk_core clk_cfg} {
  set driver [dict get $root_drivers $port]
  set root_net [output_net $driver]
  lassign [$driver getLocation] root_x root_y

  set by_tile {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_tile [tile_of {*}[iterm_center $iterm]] $iterm
    }
  }
  set arms {}
  foreach tile [dict keys $by_tile] {
    dict lappend arms [lindex [split $tile _] 0] $tile
  }

  dict for {arm tiles} $arms {
    set hub_loads {}
    set all {}
    foreach tile $tiles {
      set tile_sinks [dict get $by_tile $tile]
      set registers {}
      set tile_loads {}
      foreach iterm $tile_sinks {
        lappend all $iterm
        if {[is_clock_gate [$iterm getInst]]} {
          lappend tile_loads $iterm
        } else {
          lappend registers $iterm
        }
      }
      set gate_count [llength $tile_loads]
      if {[llength $registers]} {
        set tap [buffer_loads $root_net $registers $clock_tap_buffer [bbox_center $registers] clkbuf_tap_${port}_$tile]
        lappend tree_nets [[output_net $tap] getName]
        lappend tile_loads [first_input $tap]
        puts [format "%-8s %-10s tap at (%6.1f, %6.1f) for %5d registers" $port $tile {*}[microns [$tap getLocation]] \
          [llength $registers]]
      }
      if {!$gate_count} {
        lappend hub_loads {*}$tile_loads
        continue
      }
      set tile_head [buffer_loads $root_net $tile_loads $clock_trunk_buffer [bbox_center $tile_sinks] \
        clkbuf_head_${port}_$tile]
      lappend hub_loads [first_input $tile_head]
      puts [format "%-8s %-10s head at (%6.1f, %6.1f) for %d clock gates" $port $tile \
        {*}[microns [$tile_head getLocation]] $gate_count]

      # Gates that stand together share a buffer beside them. In run 052 the
      # south arm's head drove the combiner's sixteen entry gates 50 um away
      # with 19 other loads (61 fF), and the slow edge at the gates gave them
      # 77 ps at SS, against 47 ps in run 045. That branch set the balance
      # target, so every other branch was padded 30 ps later.
      set groups {}
      foreach iterm $tile_loads {
        if {![is_clock_gate [$iterm getInst]]} continue
        lassign [iterm_center $iterm] x y
        set group ""
        foreach key [dict keys $groups] {
          lassign [split $key ,] group_x group_y
          if {abs($x - $group_x) + abs($y - $group_y) <= $clock_gate_group_um * $dbu} {
            set group $key
            break
          }
        }
        if {$group eq ""} {
          set group $x,$y
        }
        dict lappend groups $group $iterm
      }
      set group_index 0
      dict for {key iterms} $groups {
        if {[llength $iterms] < $clock_gate_group_min} continue
        set group_buffer [buffer_loads [output_net $tile_head] $iterms $clock_trunk_buffer [centroid $iterms] \
          clkbuf_group_${port}_${tile}_$group_index]
        puts [format "%-8s %-10s group buffer at (%6.1f, %6.1f) for %d clock gates" $port $tile \
          {*}[microns [$group_buffer getLocation]] [llength $iterms]]
        incr group_index
      }
    }
    set head [buffer_loads $root_net $hub_loads $clock_trunk_buffer [bbox_center $all] clkbuf_hub_${port}_$arm]
    lappend hubs $head

    # A head or tap far from its hub gets repeaters spaced as the trunk's, so
    # that it does not end an unbuffered wire as long as the arm (170 ps at FF
    # on a clock gate in run 014)
    set hub_net [output_net $head]
    lassign [$head getLocation] hub_x hub_y
    set gate_repeaters 0
    foreach iterm $hub_loads {
      lassign [iterm_center $iterm] gate_x gate_y
      set length [expr {abs($gate_x - $hub_x) + abs($gate_y - $hub_y)}]
      set segments [expr {int(ceil($length / double($clock_trunk_step_um * $dbu)))}]
      set load $iterm
      for {set index [expr {$segments - 1}]} {$index >= 1} {incr index -1} {
        set share [expr {double($index) / $segments}]
        set point [list [expr {round($hub_x + $share * ($gate_x - $hub_x))}] \
                        [expr {round($hub_y + $share * ($gate_y - $hub_y))}]]
        set repeater [buffer_loads $hub_net [list $load] $clock_trunk_buffer $point \
          clkbuf_gate_${port}_${arm}_$gate_repeaters]
        set load [first_input $repeater]
        incr gate_repeaters
      }
    }
    puts [format "%-8s %-10s %d repeaters toward heads and taps" $port $arm $gate_repeaters]

    # Repeaters from the arm's head back to the root
    lassign [$head getLocation] head_x head_y
    set length [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]
    set segments [expr {max(1, int(ceil($length / double($clock_trunk_step_um * $dbu))))}]
    for {set index [expr {$segments - 1}]} {$index >= 1} {incr index -1} {
      set share [expr {double($index) / $segments}]
      set point [list [expr {round($root_x + $share * ($head_x - $root_x))}] \
                      [expr {round($root_y + $share * ($head_y - $root_y))}]]
      set head [buffer_loads $root_net [list [first_input $head]] $clock_trunk_buffer $point \
        clkbuf_trunk_${port}_${arm}_$index]
    }
    buffer_loads $root_net [list [first_input $head]] $clock_root_driver [list $root_x $root_y] \
      root_driver_${port}_$arm
    puts [format "%-8s %-10s %5.1f um from the root in %d segments" $port $arm [expr {$length / double($dbu)}] $segments]
  }

  # Each arm has a driver of its own at the pin. In the tree stage of 29b7002
  # one root driver carried the first segment of all three arms (36 fF), and
  # that stage took 73 to 84 ps at SS. The shared driver is removed and the mux
  # drives the clock's own net, which must stay because the SRAM clock pins
  # are joined to its leaves later.
  set mux [lindex [root_cells $port] end]
  set mux_net [output_net $mux]
  set mux_output [$mux findITerm Y]
  odb::dbInst_destroy $driver
  $mux_output disconnect
  $mux_output connect $root_net
  odb::dbNet_destroy $mux_net
}

# Gated branches get trees of their own. A gate that clocks other gates drives
# them directly, in a stronger cell, with the inner gates moved beside it, and
# its own registers through a tap. Left as sinks of the outer gate's tree, the
# inner gates of the solver lanes started their trees two buffers below it,
# and those branches set the latest latency of run 024 (552.8 ps at SS in the
# tree stage, against 311 ps for the nearest taps), up to which every other
# branch was padded.
set outer_first {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend outer_first [list [gate_depth $inst] $inst]
  }
}
set gate_taps 0
foreach entry [lsort -integer -index 0 $outer_first] {
  set inst [lindex $entry 1]
  set net [output_net $inst]
  if {$net eq ""} continue
  set inner {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_gate [$iterm getInst]]} {
      lappend inner [$iterm getInst]
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $inner]} {
    lappend tree_nets [$net getName]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $clock_outer_gate_cell]
  lassign [$inst getLocation] x y
  foreach gate $inner {
    $gate setLocation $x $y
  }
  if {[llength $registers]} {
    set tap [buffer_loads $net $registers $clock_tap_buffer [bbox_center $registers] clkbuf_gate_tap_$gate_taps]
    lappend tree_nets [[output_net $tap] getName]
    incr gate_taps
  }
  puts [format "%-56s drives %d inner gates beside it" [$inst getName] [llength $inner]]
}
puts "$gate_taps taps for the registers of gates that clock other gates"
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Gated branches are balanced below, by measured latency. The tree builder's
# own balancing put a chain of twelve delay buffers (290 ps at SS) ahead of the
# register tree, which then arrived 200 ps after the gated ones.
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um -apply_ndr none \
  -delay_buffer_derate 0
set_propagated_clock [all_clocks]

# Nets of one branch: its root net and every net below it through buffers,
# down to the registers and the next clock gates
proc branch_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    dict set found $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne ""} {
        lappend nets [output_net $inst]
      }
    }
  }
  return [dict keys $found]
}

# Nets of a branch that clock registers and drive no buffer or gate
proc branch_leaves {root} {
  set leaves {}
  foreach net [branch_nets $root] {
    set registers 0
    set inner 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_clock_gate $inst]} {
        incr inner
      } else {
        incr registers
      }
    }
    if {$registers && !$inner} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# ------------------------------------------------------------------------------
# Registers on inner nets
# ------------------------------------------------------------------------------

# The tree builder can hang a register on an inner net, one that also drives
# buffers, where it is clocked two levels and the balance buffers ahead of its
# leaves (158 ps at SS in run 012). Balancing pads whole nets and cannot delay
# it, so each such register moves to the nearest leaf of its branch.
set moved 0
foreach root_name $tree_nets {
  set root [$block findNet $root_name]
  set leaves [branch_leaves $root]
  if {![llength $leaves]} continue
  foreach net [branch_nets $root] {
    if {$net in $leaves} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_buffer $inst] || [is_clock_gate $inst]} continue
      lassign [iterm_center $iterm] x y
      set nearest inf
      set chosen ""
      foreach leaf $leaves {
        set location [driver_location $leaf]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$distance < $nearest} {
          set chosen $leaf
          set nearest $distance
        }
      }
      $iterm disconnect
      $iterm connect $chosen
      incr moved
      puts [format "%-48s from %s to %s" [iterm_name $iterm] [$net getName] [$chosen getName]]
    }
  }
}
puts "$moved registers moved from inner nets to leaves"

# ------------------------------------------------------------------------------
# SRAM clock pins on the leaves
# ------------------------------------------------------------------------------

# Each SRAM joins the nearest leaf that clocks some of the registers driving
# it, so that launch and capture share the tree down to the leaf. The banks of
# a store share most of those registers, so a leaf takes one SRAM at most, or
# one leaf would carry them all. Where no such leaf lies within reach, the
# nearest free leaf of the same branch is taken. Only a net that drives no
# buffer counts as a leaf, so that the SRAM is balanced with its registers. A
# gated leaf is never used, because its enable would stop the SRAM's clock.
#
# The SRAM is driven by a buffer of its own beside its clock pin, fed from the
# leaf buffer's input, rather than by the leaf itself. A macro clock pin loads
# as much as 50 register clock pins (25 fF), and on a leaf of 40 registers it
# gave 112 ps of clock slew at TT in run 017, against a limit of 60.
set sram_master [[ord::get_db] findMaster $clock_sram_buffer]
set leaves_of {}
set taken {}
set joined {}
set reach [expr {$sram_leaf_reach_um * [$block getDbUnitsPerMicron]}]
foreach entry $sram_pins {
  lassign $entry iterm root drivers
  set inst [$iterm getInst]
  if {![dict exists $leaves_of $root]} {
    set leaves {}
    foreach net [branch_leaves $root] {
      dict set leaves $net 1
    }
    dict set leaves_of $root $leaves
  }
  set leaves [dict get $leaves_of $root]

  # The second clock pin of a register file follows the first
  if {[dict exists $joined $inst]} {
    set sram_net [dict get $joined $inst]
    $iterm connect $sram_net
    puts [format "%-48s on %s" [iterm_name $iterm] [$sram_net getName]]
    continue
  }

  set serving {}
  foreach driver $drivers {
    foreach driver_iterm [$driver getITerms] {
      set net [$driver_iterm getNet]
      if {$net ne "NULL" && [$driver_iterm isInputSignal] && [dict exists $leaves $net]} {
        dict incr serving $net
      }
    }
  }

  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set chosen ""
  foreach candidates [list [dict keys $serving] [dict keys $leaves]] {
    set nearest inf
    foreach net $candidates {
      if {[dict exists $taken $net]} continue
      set location [driver_location $net]
      if {![llength $location]} continue
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $nearest} {
        set chosen $net
        set nearest $distance
      }
    }
    if {$chosen ne "" && $nearest <= $reach} break
  }
  if {$chosen eq ""} {
    utl::error FLW 31 "no free leaf of [$root getName] for [iterm_name $iterm]"
  }
  dict set taken $chosen 1

  set leaf_buffer [net_driver $chosen]
  if {$leaf_buffer eq "" || ![is_buffer $leaf_buffer]} {
    utl::error FLW 33 "[$chosen getName] is not driven by a buffer"
  }
  set name clkbuf_sram_[dict size $joined]
  set buffer [odb::dbInst_create $block $sram_master $name]
  set sram_net [odb::dbNet_create $block ${name}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation {*}[clear_of_macros $x $y]
  $buffer setPlacementStatus PLACED
  dict set joined $inst $sram_net

  set count [expr {[dict exists $serving $chosen] ? [dict get $serving $chosen] : 0}]
  puts [format "%-48s beside %-36s %6.1f um away, %d of %d driving registers" \
    [iterm_name $iterm] [$chosen getName] [expr {$nearest / double([$block getDbUnitsPerMicron])}] \
    $count [llength $drivers]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Wide leaves
# ------------------------------------------------------------------------------

# The tree builder's clusters can exceed their diameter: in runs 039 and 040
# one leaf of 31 registers of ingest's DMRS generator spanned 52 by 11 um
# (half-perimeter 63.6 um, against 52.8 for the next widest of 562 leaves),
# and its far registers had 65 to 66 ps of clock slew at TT against 60. A leaf
# of at least clock_leaf_split_registers registers whose half-perimeter exceeds
# clock_leaf_span_um is cut in two along its longer side, and the far half gets
# a buffer of the same cell fed from the leaf buffer's input, so that both
# halves keep the same number of stages. The relocation below then puts each
# buffer at its half's centre. Smaller leaves are left alone, because their
# load is light: a leaf of 7 registers over 58.7 um met the limit in run 039,
# and run 041's tree split 19 such leaves of 4 to 17 registers.
proc register_loads {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return {}
    }
    if {[output_net $inst] ne ""} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Leaf nets of the trees with the buffers that drive them
proc buffered_leaves {} {
  set found {}
  foreach root_name $::tree_nets {
    foreach leaf [branch_leaves [$::block findNet $root_name]] {
      set driver [net_driver $leaf]
      if {$driver ne "" && [is_buffer $driver]} {
        lappend found $leaf $driver
      }
    }
  }
  return $found
}

set leaf_span [expr {$clock_leaf_span_um * $dbu}]
set split 0
foreach {leaf driver} [buffered_leaves] {
  set registers [register_loads $leaf]
  if {[llength $registers] < $clock_leaf_split_registers} continue
  set points {}
  foreach iterm $registers {
    lappend points [list $iterm {*}[iterm_center $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $leaf_span} continue
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set far [lrange $points [expr {[llength $points] / 2}] end]
  set name [$driver getName]_half
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set half_net [odb::dbNet_create $block ${name}_net]
  $half_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $half_net
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $half_net
  }
  $buffer setLocation {*}[clear_of_macros {*}[bbox_center [lmap point $far {lindex $point 0}]]]
  $buffer setPlacementStatus PLACED
  puts [format "leaf %s split: %d registers over %.1f um, %d to %s" [$leaf getName] [llength $points] \
    [expr {($width + $height) / double($dbu)}] [llength $far] $name]
  incr split
}
puts "$split wide leaves split"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf buffers beside their registers
# ------------------------------------------------------------------------------

# The tree builder leaves a leaf buffer where its topology put it. On run 017's
# placement some leaves of the combiner's entry branches stood 50 to 60 um from
# every register they drive, and those wires gave 70 ps of clock slew at TT.
# A leaf buffer further than clock_leaf_reach_um from the centre of its
# registers moves there, with the tree builder's dummy loads on its net. The
# SRAMs' own buffers stay beside their clock pins.
set leaf_reach [expr {$clock_leaf_reach_um * $dbu}]
set relocated 0
foreach {leaf driver} [buffered_leaves] {
  set registers {}
  set dummies {}
  set macro 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    } elseif {[output_net $inst] eq ""} {
      lappend dummies $inst
    } else {
      lappend registers $iterm
    }
  }
  if {$macro || ![llength $registers]} continue
  lassign [bbox_center $registers] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_reach} continue
  lassign [clear_of_macros $x $y] x y
  foreach inst [concat $driver $dummies] {
    $inst setLocation $x $y
  }
  incr relocated
}
puts "$relocated leaf buffers moved to their registers"
estimate_parasitics -placement

repair_clock_nets
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------------

# Late latency in ps of the rising clock edge at a pin, at the slow corner.
# Only clock paths count: the timer also carries data arrivals through the
# clock gates' latches.
proc clock_latency {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

# A branch starts at a clock root (the mux after each clock port) or at a
# clock gate's output, and its sinks are the register and SRAM clock pins on
# its nets. Each branch knows the branch that clocks its gate.
proc find_branches {} {
  set roots {}
  foreach port {clk_core clk_cfg} {
    dict set roots [output_net [lindex [root_cells $port] end]] ""
  }
  set branches {}
  while {[dict size $roots]} {
    set root [lindex [dict keys $roots] 0]
    set parent [dict get $roots $root]
    dict unset roots $root
    set sinks {}
    foreach net [branch_nets $root] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [output_net $inst] eq ""} continue
        if {[string match ICG* [[$inst getMaster] getName]]} {
          dict set roots [output_net $inst] $root
        } elseif {[[$iterm getMTerm] getSigType] ne "POWER"} {
          lappend sinks [get_pins [iterm_name $iterm]]
        }
      }
    }
    dict set branches $root [list $parent $sinks]
  }
  return $branches
}

# Nets below which no clock gate hangs, highest first. A gated branch's own
# registers sit on such subtrees beside the paths to its gates (the tree
# builder gives them a tree of their own), and only there can they be delayed
# without moving the branches below the gates.
proc gate_free_nets {net} {
  set free 1
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne ""} {
      set below [gate_free_nets [output_net $inst]]
      if {[llength $below] == 1 && [lindex $below 0] eq [output_net $inst]} {
        lappend found [output_net $inst]
      } else {
        set free 0
        lappend found {*}$below
      }
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set free 0
    }
  }
  return [expr {$free ? [list $net] : $found}]
}

# Register and SRAM clock pins below a gate-free net
proc net_sinks {root} {
  set sinks {}
  foreach net [branch_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [output_net $inst] eq ""} continue
      if {[[$iterm getMTerm] getSigType] ne "POWER"} {
        lappend sinks [get_pins [iterm_name $iterm]]
      }
    }
  }
  return $sinks
}

# Earliest and latest latency over a list of pins, or nothing
proc latency_range {pins latencies} {
  set times {}
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      lappend times [dict get $latencies $pin]
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# A point whose sinks spread too far is replaced by the nets below it, down
# to the leaves. Registers on the split net itself keep their latency.
proc split_point {net sinks latencies} {
  set range [latency_range $sinks $latencies]
  if {![llength $range] || [lindex $range 1] - [lindex $range 0] <= $::clock_point_spread_ps} {
    return [list $net $sinks]
  }
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne ""} {
      lappend children [output_net $inst]
    }
  }
  if {![llength $children]} {
    return [list $net $sinks]
  }
  set points {}
  foreach child $children {
    lappend points {*}[split_point $child [net_sinks $child] $latencies]
  }
  return $points
}

proc point_middles {points} {
  sta::worst_slack_cmd max
  set latencies {}
  dict for {net sinks} $points {
    foreach pin $sinks {
      set latency [clock_latency $pin]
      if {$latency ne ""} {
        dict set latencies $pin $latency
      }
    }
  }
  set middles {}
  dict for {net sinks} $points {
    set range [latency_range $sinks $latencies]
    if {[llength $range]} {
      dict set middles $net [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
    }
  }
  return [list $middles $latencies]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Tap balancing
# ------------------------------------------------------------------------------

# Register and SRAM clock pins below a net, through buffers and clock gates
proc tree_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set below [output_net $inst]
      if {$below eq ""} continue
      if {[is_buffer $inst] || [is_clock_gate $inst]} {
        lappend nets $below
      } elseif {[[$iterm getMTerm] getSigType] ne "POWER"} {
        lappend sinks [get_pins [iterm_name $iterm]]
      }
    }
  }
  return $sinks
}

# Each head and tap on a hub is brought to within one delay buffer of the
# latest one, over both clocks, by delay buffers ahead of it, so that the tiles
# start level before the branches inside them are balanced
proc unit_latest {iterm} {
  set latest ""
  foreach pin [tree_sinks [output_net [$iterm getInst]]] {
    set latency [clock_latency $pin]
    if {$latency ne "" && ($latest eq "" || $latency > $latest)} {
      set latest $latency
    }
  }
  return $latest
}

proc add_tap_delay {iterm count} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins [iterm_name $iterm]] \
      -buffer_cell $::clock_balance_buffer -buffer_name clkbal_tap_$::tap_added \
      -net_name clkbal_tap_net_$::tap_added
    incr ::tap_added
  }
}

sta::worst_slack_cmd max
set unit_latest {}
foreach hub $hubs {
  foreach iterm [[output_net $hub] getITerms] {
    if {![$iterm isInputSignal]} continue
    set latest [unit_latest $iterm]
    if {$latest ne ""} {
      dict set unit_latest $iterm $latest
    }
  }
}
set target [tcl::mathfunc::max {*}[dict values $unit_latest]]

# A delay buffer takes about 23 ps at SS here, against its nominal step of
# 20 ps. In run 053 the chains of 11 to 13 ahead of the clk_cfg taps ended
# 25 ps after the target, and that tree then set the balance target of every
# other point. Each chain is built one buffer short, measured, and completed
# with the measured delay, which the balance rounds below use too.
set tap_added 0
set first_count {}
dict for {iterm latest} $unit_latest {
  set count [expr {max(0, int(($target - $latest) / $clock_balance_step_ps) - 1)}]
  add_tap_delay $iterm $count
  dict set first_count $iterm $count
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set measured {}
set delay_sum 0.0
set delay_count 0
dict for {iterm count} $first_count {
  set latest [unit_latest $iterm]
  dict set measured $iterm $latest
  if {$count} {
    set delay_sum [expr {$delay_sum + $latest - [dict get $unit_latest $iterm]}]
    incr delay_count $count
  }
}
set balance_delay [expr {$delay_count ? $delay_sum / $delay_count : $clock_balance_step_ps}]
if {$balance_delay <= 0} {
  utl::error FLW 81 "delay buffers measured at $balance_delay ps each"
}
puts [format "delay buffer %.1f ps at SS, measured over %d" $balance_delay $delay_count]

dict for {iterm latest} $measured {
  set count [expr {max(0, int(($target - $latest) / $balance_delay))}]
  add_tap_delay $iterm $count
  puts [format "%-56s latest sink %6.1f ps, %d delay buffers, %6.1f ps after the first %d" [iterm_name $iterm] \
    [dict get $unit_latest $iterm] [expr {[dict get $first_count $iterm] + $count}] $latest \
    [dict get $first_count $iterm]]
}
puts "$tap_added tap delay buffers for a target of [format %.1f $target] ps"
estimate_parasitics -placement

# Balance points: the root of every branch without gates below it, clk_cfg's
# too, and the gate-free subtrees of the others. Each is brought to the middle
# of the latest one by buffers at its net.
set branches [find_branches]
set parents {}
dict for {root entry} $branches {
  dict set parents [lindex $entry 0] 1
}
set points {}
dict for {root entry} $branches {
  if {![dict exists $parents $root]} {
    dict set points $root [lindex $entry 1]
    continue
  }
  foreach net [gate_free_nets $root] {
    dict set points $net [net_sinks $net]
  }
}
set latencies [lindex [point_middles $points] 1]
set whole [dict size $points]
set split {}
dict for {net sinks} $points {
  set split [dict merge $split [split_point $net $sinks $latencies]]
}
set points $split
puts "[dict size $points] balance points from $whole, none spreading over $clock_point_spread_ps ps unless a leaf"

# The target is fixed in the first round, or each overshoot would raise it.
# Each round measures a legal placement. The gates, taps and delay buffers
# stand stacked where they were inserted until then, and a trial on run 017's
# placement found combiner entry branches 40 ps later after the last
# legalization than in the round that judged them.
set added 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set middles [lindex [point_middles $points] 0]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $middles]]
  }
  set moving {}
  dict for {net middle} $middles {
    set count [expr {int(($target - $middle) / $balance_delay)}]
    if {$target - $middle > $clock_balance_tolerance_ps} {
      dict set moving $net [expr {max(1, $count)}]
    }
  }
  puts [format "balance round %d: %d of %d points more than %.0f ps before the latest middle (%.1f ps)" \
    $round [dict size $moving] [dict size $middles] $clock_balance_tolerance_ps $target]
  if {![dict size $moving]} break

  # Where a buffer drives the point, the delay goes just ahead of it, so that
  # each added buffer drives one input and the leaf keeps its strong driver
  dict for {net count} $moving {
    set driver [[driver_iterm $net] getInst]
    for {set index 0} {$index < $count} {incr index} {
      if {[is_buffer $driver]} {
        set input [first_input $driver]
        insert_buffer -net [[$input getNet] getName] -load_pins [get_pins [iterm_name $input]] \
          -buffer_cell $clock_balance_buffer -buffer_name clkbal_$added -net_name clkbal_net_$added
      } else {
        insert_buffer -net [$net getName] -buffer_cell $clock_balance_buffer \
          -buffer_name clkbal_$added -net_name clkbal_net_$added
      }
      incr added
    }
  }
}
puts "$added balance buffers"

detailed_placement
estimate_parasitics -placement
order_scan_chains_by_leaf $build_dir/scan_chains.txt

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean register latency, so the SDC is read
# again now that there is one
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# A check_setup finding is kept for the report rather than stopping the stage
# ahead of its repairs
set setup_check [expr {[catch {check_constraints} message] ? "not clean" : "clean"}]
if {$setup_check ne "clean"} {
  puts $message
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
estimate_parasitics -placement

# Setup misses by 700 ps in thousands of endpoints until the RTL is changed
# (run 005), and a full setup repair here had not finished its first pass in
# 15 minutes. Only the worst paths are worked on until then.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 0 -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin_ps

detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_stage_report 7_cts [list check_setup $setup_check]

report_clock_latency -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

save_stage 7_cts
