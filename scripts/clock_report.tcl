# ==============================================================================
# clock_report.tcl : clock latency, skew and insertion delay at one corner
# ==============================================================================
#
# Run as: CLOCK_DB=DB.odb CLOCK_CORNER=SS|FF|TT [CLOCK_SPEF=FILE.spef]
#         [CLOCK_REPORT=FILE.txt] openroad -no_init -no_splash -exit scripts/clock_report.tcl
# Exits 1 when it cannot report, and 2 when a figure is over its limit.

source flow/common.tcl

proc fail {message} {
  puts stderr "clock_report: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CLOCK_DB CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file $::env(CLOCK_DB)
set corner  $::env(CLOCK_CORNER)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) \
                     : "$build_dir/clock_[string tolower $corner].txt"}]

if {$corner ni {SS FF TT}} {
  fail "corner $corner is not one of SS, FF and TT"
}
foreach file [concat $db_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# One corner a session, so that no figure mixes two corners
set libraries [corner_libs $corner]
foreach file $libraries {
  read_liberty $file
}
read_db $db_file

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Modeled internal clock delay of the macros
# ------------------------------------------------------------------------------

# Body of the Liberty group that opens at index start, up to its closing brace
proc group_body {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return [string range $text $start $index]
        }
      }
    }
  }
  return ""
}

proc liberty_text {master} {
  set file [lsearch -inline -glob $::libraries */$master.lib]
  if {$file eq ""} {
    fail "no Liberty view of $master among the $::corner libraries"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text "" text
  return [list $file $text]
}

# Input pins that the macro's Liberty view declares as clocks
proc liberty_clock_pins {master} {
  lassign [liberty_text $master] file text
  set pins {}
  set offset 0
  while {[regexp -indices -start $offset {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $text match name]} {
    set body [group_body $text [lindex $match 1]]
    if {$body eq ""} {
      fail "$file: pin [string range $text {*}$name] does not close"
    }
    if {[regexp {direction\s*:\s*input\s*;} $body] && [regexp {\mclock\s*:\s*true\s*;} $body]} {
      lappend pins [string range $text {*}$name]
    }
    set offset [expr {[lindex $match 1] + [string length $body]}]
  }
  if {![llength $pins]} {
    fail "$file: $master declares no clock pin"
  }
  return $pins
}

# {min max} internal delay in ps of a macro's clock pin: the clock tree path
# arcs of its Liberty view, or zero where the view has none
proc internal_delay {master pin} {
  lassign [liberty_text $master] file text
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?\s*;} $text -> unit]} {
    fail "$file: time_unit is not 1ps or 1ns"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]

  set pattern [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $pin]
  if {![regexp -indices $pattern $text match]} {
    fail "$file: no pin $pin in $master"
  }
  set body [group_body $text [expr {[lindex $match 1]}]]
  if {$body eq ""} {
    fail "$file: pin $pin of $master does not close"
  }

  set delays {min 0.0 max 0.0}
  set found {min {} max {}}
  set offset 0
  while {[regexp -indices -start $offset {timing\s*\(\s*\)\s*\{} $body match]} {
    set timing [group_body $body [lindex $match 1]]
    set offset [expr {[lindex $match 1] + 1}]
    if {![regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $timing -> type]} {
      fail "$file: a timing group of $master/$pin has no timing_type"
    }
    if {![regexp {^(min|max)_clock_tree_path$} $type -> side]} continue
    set values {}
    foreach {all numbers} [regexp -all -inline {values\s*\(([^)]*)\)} $timing] {
      foreach number [regexp -all -inline {[^\s,"\\]+} $numbers] {
        if {![string is double -strict $number]} {
          fail "$file: unparsed value '$number' in $type of $master/$pin"
        }
        lappend values [expr {$number * $scale}]
      }
    }
    if {![llength $values]} {
      fail "$file: $type of $master/$pin has no values"
    }
    dict lappend found $side {*}$values
  }
  if {[llength [dict get $found min]]} {
    dict set delays min [tcl::mathfunc::min {*}[dict get $found min]]
  }
  if {[llength [dict get $found max]]} {
    dict set delays max [tcl::mathfunc::max {*}[dict get $found max]]
  }
  return [list [dict get $delays min] [dict get $delays max] $file]
}

# ------------------------------------------------------------------------------
# Latency at every clock pin
# ------------------------------------------------------------------------------

# Register clock pins of the flops, and every clock input of the macros
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    lappend sinks [list $pin flop]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  foreach port [liberty_clock_pins $master] {
    set pin [get_pins -quiet "[$inst getName]/$port"]
    if {$pin eq ""} {
      fail "[$inst getName] has no pin $port"
    }
    lappend sinks [list $pin macro]
  }
}

# Latency is the arrival of the rising edge, early and late, less the edge's
# time, plus the macro's internal delay. Only clock paths count: the timer also
# carries data arrivals through the clock gates' latches.
proc clock_arrivals {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set rows {}
set internal_seen {}
foreach entry $sinks {
  lassign $entry pin kind
  set name [get_full_name $pin]
  set early [clock_arrivals $pin min]
  set late  [clock_arrivals $pin max]
  if {[dict size $late] != 1 || [dict keys $early] ne [dict keys $late]} {
    fail "$name has clock arrivals of [expr {[dict size $late] ? [join [dict keys $late] {, }] : {no clock}}]"
  }
  set clock [lindex [dict keys $late] 0]
  set inner_early 0.0
  set inner_late  0.0
  if {$kind eq "macro"} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    lassign [internal_delay $master $port] inner_early inner_late file
    dict set internal_seen "$master/$port" [list $inner_early $inner_late $file]
  }
  lappend rows [list $name $clock $kind \
    [expr {[dict get $early $clock] + $inner_early}] [expr {[dict get $late $clock] + $inner_late}] $inner_late]
}
if {![llength $rows]} {
  fail "no clock pin found"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc late_of {rows clock} {
  set times {}
  foreach row $rows {
    if {[lindex $row 1] eq $clock} {
      lappend times [lindex $row 4]
    }
  }
  if {![llength $times]} {
    fail "no clock pin of $clock"
  }
  return $times
}

set core [late_of $rows clk_core]
set cfg  [late_of $rows clk_cfg]
set all  [concat $core $cfg]
set core_min [tcl::mathfunc::min {*}$core]
set core_max [tcl::mathfunc::max {*}$core]
set cfg_min  [tcl::mathfunc::min {*}$cfg]
set cfg_max  [tcl::mathfunc::max {*}$cfg]

set figures [list \
  core_skew      [expr {$core_max - $core_min}]                                $clock_skew_max_ps \
  core_cfg_skew  [expr {max($core_max - $cfg_min, $cfg_max - $core_min)}]      $clock_skew_max_ps \
  insertion      [tcl::mathfunc::max {*}$all]                                  $clock_insertion_max_ps]

set summary [list \
  "corner $corner, [file tail $db_file], parasitics [expr {$spef_file eq "" ? "estimated from placement" : [file tail $spef_file]}]" \
  [format "clk_core latency %.1f to %.1f ps over %d pins, clk_cfg %.1f to %.1f ps over %d pins" \
    $core_min $core_max [llength $core] $cfg_min $cfg_max [llength $cfg]] \
  [format "mean latency clk_core %.1f ps, clk_cfg %.1f ps" \
    [expr {[tcl::mathop::+ {*}$core] / [llength $core]}] [expr {[tcl::mathop::+ {*}$cfg] / [llength $cfg]}]]]
dict for {key value} $internal_seen {
  lassign $value inner_early inner_late file
  lappend summary [format "internal clock delay %-28s %.1f / %.1f ps (%s)" $key $inner_early $inner_late [file tail $file]]
}
set misses 0
foreach {figure value limit} $figures {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr misses }
  lappend summary [format "%-5s %-14s %8.1f ps   limit %6.1f ps" $verdict $figure $value $limit]
}

set report [open $report_file w]
puts $report "# [file tail $report_file] : clock latency at every flop and SRAM clock pin, written by scripts/clock_report.tcl from $db_file"
puts $report [join $summary \n]
puts $report ""
puts $report [format "%-72s %-9s %-6s %9s %9s %9s" pin clock kind early_ps late_ps internal]
foreach row [lsort -real -index 4 $rows] {
  puts $report [format "%-72s %-9s %-6s %9.1f %9.1f %9.1f" {*}$row]
}
close $report

puts [join $summary \n]
puts "per-pin list: $report_file"
exit [expr {$misses ? 2 : 0}]
