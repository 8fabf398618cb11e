# ==============================================================================
# common.tcl : libraries, checkpoints and gate checks of every stage
# ==============================================================================

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Libraries and checkpoints
# ------------------------------------------------------------------------------

# The kit's own Liberty files warn on unused timing groups, and each macro view
# serves both corners
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

proc read_libraries {} {
  define_corners slow fast
  foreach file [corner_libs SS] {
    read_liberty -corner slow $file
  }
  foreach file [corner_libs FF] {
    read_liberty -corner fast $file
  }
}

# Stages that do no timing skip the Liberty files and the SDC
proc open_stage {odb {timing 1}} {
  if {$timing} {
    read_libraries
  }
  read_db $odb
  if {$timing} {
    read_constraints
    source $::platform_dir/setRC.tcl
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# ------------------------------------------------------------------------------
# Gate checks
# ------------------------------------------------------------------------------

# OpenSTA only warns when a get_* command matches nothing, so the warnings are
# caught while the SDC is read and turned into an error.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$::sdc_file: $message"
  }
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $misses]} {
    utl::error FLW 2 "$::sdc_file: [llength $misses] warnings, such as a name that matches nothing:\n[join $misses \n]"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 3 "check_setup is not clean:\n$log"
  }
  puts "check_setup is clean"
}

# The grid check takes half a minute a net, so stages before placement count
# only the supply pins
proc check_supplies {{grid 1}} {
  global_connect
  set block [ord::get_db_block]

  # Every cell and macro of the kit has one VDD and one VSS pin, so a short
  # count means an unconnected supply pin; only then are they listed
  set instances [llength [$block getInsts]]
  foreach net {VDD VSS} {
    set connected [llength [[$block findNet $net] getITerms]]
    if {$connected == $instances} continue
    set listed 0
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm $net]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} continue
      if {[incr listed] <= 10} {
        puts "unconnected supply pin [$inst getName]/$net"
      }
    }
    utl::error FLW 4 "[expr {$instances - $connected}] $net pins are unconnected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "supplies are connected"
}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

# The first connected input pin of a cell, such as a buffer's A
proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc negative_total {scene side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

# Timing at both corners and the cell figures, one line each, in
# build/flow/NAME.txt; extra is a list of further name and value pairs
proc write_stage_report {name {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set clock_cells 0
  set hold_cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[regexp {^(clkbuf|clkload|clkbal|delaybuf|root_driver)} [$inst getName]]} { incr clock_cells }
    if {[regexp {^hold\d+$} [$inst getName]]} { incr hold_cells }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  set report [open $::build_dir/$name.txt w]
  puts $report [format "%-24s %10.1f ps"  "setup_wns_slow" [slack slow max]]
  puts $report [format "%-24s %10.1f ps"  "setup_tns_slow" [negative_total slow max]]
  puts $report [format "%-24s %10.1f ps"  "hold_wns_slow"  [slack slow min]]
  puts $report [format "%-24s %10.1f ps"  "hold_tns_slow"  [negative_total slow min]]
  puts $report [format "%-24s %10.1f ps"  "hold_wns_fast"  [slack fast min]]
  puts $report [format "%-24s %10.1f ps"  "hold_tns_fast"  [negative_total fast min]]
  puts $report [format "%-24s %10d"       "cells"          $cells]
  puts $report [format "%-24s %10d"       "clock_buffers"  $clock_cells]
  puts $report [format "%-24s %10d"       "hold_buffers"   $hold_cells]
  puts $report [format "%-24s %10.1f um2" "cell_area"      $cell_area]
  puts $report [format "%-24s %10.1f %%"  "slvt_share"     [expr {100.0 * $slvt / $cells}]]
  foreach {key value} $extra {
    puts $report [format "%-24s %10s" $key $value]
  }
  close $report
}
