# ==============================================================================
# check_abstract.tcl : abstract LEF read back against its database
# ==============================================================================
#
# Run as: ABSTRACT_DB=DB.odb ABSTRACT_LEF=FILE.lef ABSTRACT_PINS=FILE.txt
#         openroad -no_init -no_splash -exit scripts/check_abstract.tcl

source flow/common.tcl

proc fail {message} {
  puts stderr "check_abstract: $message"
  exit 1
}

foreach name {ABSTRACT_DB ABSTRACT_LEF ABSTRACT_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file   $::env(ABSTRACT_DB)
set lef_file  $::env(ABSTRACT_LEF)
set pins_file $::env(ABSTRACT_PINS)
foreach file [list $db_file $lef_file] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The LEF reader only warns on a fault and then drops the rest of the
# statement, so every warning counts as a miss
utl::teeStringBegin
read_lef $lef_file
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(WARNING|ERROR) .*$} $log]
if {[llength $warnings]} {
  fail "$lef_file reads with [llength $warnings] warnings:\n[join $warnings \n]"
}
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  fail "$lef_file has no macro [$block getName]"
}

set misses 0
proc miss {message} {
  puts "MISS $message"
  incr ::misses
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the die does not start at the origin"
}
if {[$master getType] ne "BLOCK"} {
  miss "macro class [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  miss "macro size [microns [$master getWidth]] x [microns [$master getHeight]], die [microns $width] x [microns $height]"
}

# The die polygon as its edges: {x0 y0 x1 y1 side}, where side names the
# bounding-box edge it lies on, or notch for an edge inside the box
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
# OpenDB closes the polygon with its first point
if {[lindex $corners end] eq [lindex $corners 0]} {
  set corners [lrange $corners 0 end-1]
}
set edges {}
foreach from $corners to [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$x0 == $x1} {
    set side [expr {$x0 == 0 ? "west" : ($x0 == $width ? "east" : "notch")}]
  } else {
    set side [expr {$y0 == 0 ? "south" : ($y0 == $height ? "north" : "notch")}]
  }
  lappend edges [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $side]
}
if {[llength $corners] != 6 || [llength [lsearch -all -index 4 $edges notch]] != 2} {
  fail "the die is not an L with one notch: [llength $corners] corners"
}

# Area of the polygon, and whether a box lies inside it
set polygon_area 0.0
foreach from $corners to [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  set polygon_area [expr {$polygon_area + double([lindex $from 0]) * [lindex $to 1] - double([lindex $to 0]) * [lindex $from 1]}]
}
set polygon_area [expr {abs($polygon_area) / 2}]

# The notch is the part of the bounding box outside the polygon, found from
# its two inside edges
set notch_edges [lsearch -all -inline -index 4 $edges notch]
foreach edge $notch_edges {
  lassign $edge x0 y0 x1 y1
  if {$x0 == $x1} { set notch_x $x0 } else { set notch_y $y0 }
}
set notch_box {}
foreach {corner_x corner_y} {0 0 1 0 1 1 0 1} {
  set x [expr {$corner_x ? $width : 0}]
  set y [expr {$corner_y ? $height : 0}]
  if {[lsearch -exact $corners [list $x $y]] < 0} {
    set notch_box [list [expr {min($x, $notch_x)}] [expr {min($y, $notch_y)}] [expr {max($x, $notch_x)}] [expr {max($y, $notch_y)}]]
  }
}
if {$notch_box eq ""} {
  fail "no corner of the bounding box is missing from the die polygon"
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Over the L on every routing layer, without overlaps, and none in the notch
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructed $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructed $name] ? [dict get $obstructed $name] : {}}]
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      miss "$name obstruction [lmap value $box {microns $value}] leaves the bounding box"
    }
    if {[overlap $box $notch_box] > 0} {
      miss "$name obstruction [lmap value $box {microns $value}] enters the notch"
    }
  }
  for {set first 0} {$first < [llength $boxes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
      if {[overlap [lindex $boxes $first] [lindex $boxes $second]] > 0} {
        miss "$name obstructions $first and $second overlap"
      }
    }
  }
  if {[$layer getType] eq "ROUTING" && abs($area - $polygon_area) > 0.5} {
    miss [format "%s obstructions cover %.1f of the L's %.1f um2" $name \
      [expr {$area / $dbu / $dbu}] [expr {$polygon_area / $dbu / $dbu}]]
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Side of the L whose edge a pin shape touches
proc pin_side {box} {
  lassign $box x0 y0 x1 y1
  set sides {}
  foreach edge $::edges {
    lassign $edge ex0 ey0 ex1 ey1 side
    if {$ex0 == $ex1} {
      set touches [expr {($x0 == $ex0 || $x1 == $ex0) && $y0 >= $ey0 && $y1 <= $ey1}]
    } else {
      set touches [expr {($y0 == $ey0 || $y1 == $ey0) && $x0 >= $ex0 && $x1 <= $ex1}]
    }
    if {$touches} { lappend sides $side }
  }
  return [lsort -unique $sides]
}

# Signal pins equal the database's, shape for shape, on an outer edge
set expected [open $pins_file w]
puts $expected "# [file tail $pins_file] : pins of [$block getName] in $db_file, by scripts/check_abstract.tcl"
puts $expected "die [join [lmap corner $corners {join [lmap value $corner {microns $value}] ,}] { }]"
set signal_pins 0
set on_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach shape $shapes {
    puts $expected "pin $name [lindex $shape 0] [join [lmap value [lrange $shape 1 end] {microns $value}] { }]"
  }
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "pin $name is missing from the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    miss "pin $name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the database"
  }
  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $lef_shapes] ne [lsort $shapes]} {
    miss "pin $name is {$lef_shapes} in the abstract, {$shapes} in the database"
  }
  foreach shape $lef_shapes {
    set sides [pin_side [lrange $shape 1 end]]
    if {[llength $sides] != 1 || $sides eq "notch"} {
      miss "pin $name lies on [expr {[llength $sides] ? [join $sides { and }] : {no edge}}]"
    } else {
      dict lappend on_side "$sides [lindex $shape 0]" $name
    }
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    miss "abstract pin [$mterm getName] is not a port of the database"
  }
}

# Supply pins on the supply layer and inside the L
set supply_shapes 0
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    miss "supply pin $net is missing from the abstract"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    miss "supply pin $net is [$mterm getSigType], not $type"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr supply_shapes
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        miss "supply pin $net has a shape on [[$box getTechLayer] getName]"
      }
      if {[overlap $shape $notch_box] > 0} {
        miss "supply pin $net enters the notch at [lmap value $shape {microns $value}]"
      }
      puts $expected "supply $net [[$box getTechLayer] getName] [join [lmap value $shape {microns $value}] { }]"
    }
  }
}
close $expected

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts [format "outline %s x %s um, L of %.1f um2, notch %s" [microns $width] [microns $height] \
  [expr {$polygon_area / $dbu / $dbu}] [join [lmap value $notch_box {microns $value}] { }]]
foreach key [lsort [dict keys $on_side]] {
  puts [format "%-10s %4d pins" $key [llength [dict get $on_side $key]]]
}
puts "$signal_pins signal pins, $supply_shapes supply shapes on $supply_pin_layer, [dict size $obstructed] obstructed layers"
if {$misses} {
  puts "FAIL abstract: $misses misses"
  exit 1
}
puts "PASS abstract"
