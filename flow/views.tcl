# ==============================================================================
# views.tcl : abstract, parasitics, SDC and Liberty for hand-off
# ==============================================================================

source flow/common.tcl

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set spef      $views_dir/$design_name.spef
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Abstract, parasitics and functional SDC
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_libraries
  read_db $build_dir/10_final.odb
  set lef $views_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The abstract obstructs the whole bounding box, notch included. Each such
  # obstruction is replaced by the slabs of the L outline, so that the top
  # can place and route in the notch.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  set heights {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set from [$points get $index]
    set to [$points get [expr {($index + 1) % [$points size]}]]
    lappend heights [$from getY]
    if {[$from getX] == [$to getX]} {
      lappend edges [list [$from getX] [expr {min([$from getY], [$to getY])}] [expr {max([$from getY], [$to getY])}]]
    }
  }
  set heights [lsort -integer -unique $heights]
  set slabs {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low < $middle && $middle < $high} { lappend crossings $x }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend slabs [format "     RECT  %g %g %g %g ;" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
    }
  }

  set box [$block getDieArea]
  set full [list 0.0 0.0 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set file [open $lef]
  set lines {}
  set cut 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
        && [list [expr {double($x0)}] [expr {double($y0)}] [expr {double($x1)}] [expr {double($y1)}]] == $full} {
      lappend lines {*}$slabs
      incr cut
    } else {
      lappend lines $line
    }
  }
  close $file
  if {!$cut || [llength $slabs] < 2} {
    utl::error FLW 40 "$lef: no obstruction of the bounding box to cut to the L outline"
  }
  set file [open $lef w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "abstract: $cut obstructions cut to [llength $slabs] rectangles"

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  file delete $design_name.totCap
  if {![file exists $spef]} {
    utl::error FLW 41 "no parasitics were extracted, so 10_final.odb holds no routed wires"
  }

  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_constraints
  write_sdc -no_timestamp $views_dir/${design_name}_func.sdc
  exit
}

# ------------------------------------------------------------------------------
# Shift SDC
# ------------------------------------------------------------------------------

if {$view eq "shift"} {
  read_libraries
  read_db $build_dir/10_final.odb
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set sdc_file constraints/shift.sdc
  read_constraints
  write_sdc -no_timestamp $views_dir/${design_name}_shift.sdc
  exit
}

# ------------------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------------------

# One corner a session: with both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold at the top
set kit_corner [dict get {slow SS fast FF} $view]
define_corners $view
foreach file [corner_libs $kit_corner] {
  read_liberty $file
}
read_db $build_dir/10_final.odb
read_spef $spef

# The port's driving cell would be counted into every arc, so the model is
# written from a copy of the SDC without it
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set sdc_file $views_dir/${design_name}_${view}_model.sdc
set copy [open $sdc_file w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy
read_constraints

write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
  $views_dir/${design_name}_$view.lib
