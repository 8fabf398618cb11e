# ==============================================================================
# views.tcl : abstract, parasitics, SDC and Liberty for hand-off
# ==============================================================================

source flow/common.tcl

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set spef      $views_dir/$design_name.spef
set final_db  $build_dir/10_final.odb
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Boundary SDC
# ------------------------------------------------------------------------------

# The mode's SDC as integration applies it. The port budgets of the source
# count from the register that the sign-off script picks nearest the mean
# clock arrival; that register's clock pin is written in its place, so that
# the file needs nothing beyond the netlist.
proc write_boundary_sdc {source target} {
  set file [open $source]
  set lines [split [string trimright [read $file]] \n]
  close $file

  if {![string match "# =*" [lindex $lines 0]] || ![string match "# =*" [lindex $lines 2]]} {
    utl::error FLW 47 "$source does not begin with its banner"
  }
  set body {}
  set chosen 0
  foreach line [lrange $lines 3 end] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} continue
    while {[regexp {\[at_mean_arrival (\w+)\]} $line match clock]} {
      set labels [array names ::clock_arrival::chosen "$clock,*"]
      if {[llength $labels] != 1} {
        utl::error FLW 42 "$source: [llength $labels] reference pins for $clock, not one"
      }
      set pin [string range [lindex $labels 0] [string length "$clock,"] end]
      set line [string map [list $match "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
      incr chosen
    }
    lappend body $line
  }
  if {!$chosen} {
    utl::error FLW 43 "$source: no port budget against a mean clock arrival"
  }

  set rule "# [string repeat = 78]"
  set file [open $target w]
  puts $file $rule
  puts $file "# [file tail $target] : [file rootname [file tail $source]] mode at the boundary, from 10_final.odb"
  puts $file $rule
  puts $file "#"
  puts $file "# Written by flow/views.tcl from $source and $::final_db."
  puts $file "# Port budgets count from the register nearest the mean clock arrival at SS and FF."
  puts $file [join $body \n]
  puts $file ""
  puts $file "# [string repeat - 78]"
  puts $file "# Clock tree"
  puts $file "# [string repeat - 78]"
  puts $file ""
  puts $file "set_propagated_clock \[all_clocks\]"
  close $file
}

# Worst slacks of the loaded SDC, so that the boundary SDC can be read back
# against them
proc slack_figures {} {
  return [list [slack slow max] [slack slow min] [slack fast min]]
}

# ------------------------------------------------------------------------------
# Abstract, parasitics and functional SDC
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_libraries
  read_db $final_db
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
  puts $file "# $design_name.lef : abstract of the L outline, written by flow/views.tcl from $final_db"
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
  write_boundary_sdc $sdc_file $views_dir/${design_name}_func.sdc
  puts "func slack [slack_figures]"
  exit
}

# ------------------------------------------------------------------------------
# Shift SDC
# ------------------------------------------------------------------------------

if {$view eq "shift"} {
  read_libraries
  read_db $final_db
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set sdc_file constraints/shift.sdc
  read_constraints
  write_boundary_sdc $sdc_file $views_dir/${design_name}_shift.sdc
  puts "shift slack [slack_figures]"
  exit
}

# ------------------------------------------------------------------------------
# Boundary SDC read back
# ------------------------------------------------------------------------------

# Each boundary SDC must read without a warning and give the worst slacks
# that its source gave in the session that wrote it
if {[regexp {^check_(\w+)$} $view -> mode]} {
  read_libraries
  read_db $final_db
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set sdc_file $views_dir/${design_name}_$mode.sdc
  read_constraints
  set log_file $build_dir/[dict get {func views_abstract shift views_shift} $mode].log
  set log [open $log_file]
  set written [regexp -inline -line "^$mode slack .*\$" [read $log]]
  close $log
  if {$written eq ""} {
    utl::error FLW 44 "$log_file holds no slack of the source SDC"
  }
  set source [lrange [lindex $written 0] 2 end]
  set boundary [slack_figures]
  puts "$mode slack of the source   $source"
  puts "$mode slack of the boundary $boundary"
  foreach figure {setup_slow hold_slow hold_fast} before $source after $boundary {
    if {abs($before - $after) > 0.05} {
      utl::error FLW 45 "$figure is $after ps with the boundary SDC against $before ps with its source"
    }
  }
  puts "PASS $mode boundary SDC reads clean and keeps the worst slacks of its source"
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
read_db $final_db
read_spef $spef

# The port's driving cell would be counted into every arc, so the model is
# written from a copy of the boundary SDC without it
set source [open $views_dir/${design_name}_func.sdc]
set lines [split [read $source] \n]
close $source
set sdc_file $build_dir/views_${view}_model.sdc
set copy [open $sdc_file w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy
read_constraints

set liberty $views_dir/${design_name}_$view.lib
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $liberty

# Header, with no date, so that a rebuilt model compares equal
set file [open $liberty]
set text [read $file]
close $file
set origin "func mode at $kit_corner, written by flow/views.tcl from $final_db and $spef"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$origin\";" text]} {
  utl::error FLW 46 "$liberty has no comment attribute"
}
set file [open $liberty w]
puts $file "/* [file tail $liberty] : timing model of $design_name, $origin */"
puts -nonewline $file $text
close $file
