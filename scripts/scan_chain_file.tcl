# ==============================================================================
# scan_chain_file.tcl : scan chains traced in a routed database
# ==============================================================================
#
# Run as: CHAIN_DB=DB.odb CHAIN_FILE=FILE.txt openroad -no_init -no_splash -exit scripts/scan_chain_file.tcl

source flow/common.tcl
source flow/scan_chains.tcl

proc fail {message} {
  puts stderr "scan_chain_file: $message"
  exit 1
}

foreach name {CHAIN_DB CHAIN_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file    $::env(CHAIN_DB)
set chain_file $::env(CHAIN_FILE)
if {![file readable $db_file]} {
  fail "$db_file cannot be read"
}
read_db $db_file
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

# A cell with one signal input and one signal output that is neither a flop
# nor a clock gate passes the chain on (buffers, inverters, hold buffers)
proc pass_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
    return ""
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

# Scan endpoints reached from a net through pass-through cells: the SI pins of
# scan flops and the scan_out ports, each with the inverters passed on the way
proc scan_endpoints {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    lassign [lindex $frontier end] net inversions
    set frontier [lrange $frontier 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set output [pass_through $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set next [$output getNet]
      if {[dict exists $seen [$next getName]]} continue
      dict set seen [$next getName] 1
      set inverting [string match INV* [[$inst getMaster] getName]]
      lappend frontier [list $next [expr {$inversions + $inverting}]]
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Chains are numbered by clock root in the order of the scan settings
set tree_of [dict create]
foreach {root count} $scan_chains {
  foreach flop [scan_tree_flops $root] {
    dict set tree_of [$flop getName] $root
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chains {}
set on_chain [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set scan_in "scan_in\[$index\]"
  set net [[$block findBTerm $scan_in] getNet]
  if {$net eq "NULL"} {
    fail "$scan_in is not connected"
  }
  set order {}
  set clocks {}
  set inversions 0
  set scan_out ""
  while {$scan_out eq ""} {
    set endpoints [scan_endpoints $net]
    if {[llength $endpoints] != 1} {
      set from [expr {[llength $order] ? "[[lindex $order end] getName]/QN" : $scan_in}]
      fail "$from reaches [llength $endpoints] scan endpoints, not one: [lmap item $endpoints {lindex $item 1}]"
    }
    lassign [lindex $endpoints 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      set scan_out $target
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      fail "$name is reached twice, from chain [dict get $on_chain $name] and chain $index"
    }
    dict set on_chain $name $index
    lappend order $target
    if {![dict exists $tree_of $name]} {
      fail "$name is on no clock tree of [dict keys $scan_chains]"
    }
    dict set clocks [dict get $tree_of $name] 1
    set output [$target findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "$name has no QN net"
    }
    # SDFH has only QN, so every flop inverts
    incr inversions
    set net [$output getNet]
  }
  if {[dict size $clocks] != 1} {
    fail "chain $index has flops of [dict size $clocks] clock trees: [dict keys $clocks]"
  }
  lappend chains [list $index $scan_in $scan_out [dict keys $clocks] $order $inversions]
}
if {![llength $chains]} {
  fail "[$block getName] has no scan_in port"
}

# Every scan flop of the database is on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
}

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

set file [open $chain_file w]
puts $file "# [file tail $chain_file] : scan chains traced by scripts/scan_chain_file.tcl in $db_file"
puts $file "#"
puts $file "# Shift clock scan_clk in every chain (test_mode = 1, scan_en = 1); clock is the functional root."
puts $file "# Inverting: scan_out carries the complement of the bit shifted in at scan_in."
puts $file [format "# %-5s %-12s %-12s %-9s %6s  %s" chain scan_in scan_out clock length inverting]
foreach chain $chains {
  lassign $chain index scan_in scan_out clock order inversions
  puts $file [format "# %-5d %-12s %-12s %-9s %6d  %s" $index $scan_in $scan_out $clock [llength $order] \
    [expr {$inversions % 2 ? "yes" : "no"}]]
}
puts $file "#"
puts $file [format "# %-5s %6s  %s" chain order instance]
foreach chain $chains {
  lassign $chain index scan_in scan_out clock order
  set position 0
  foreach flop $order {
    puts $file [format "  %-5d %6d  %s" $index $position [$flop getName]]
    incr position
  }
}
close $file

foreach chain $chains {
  lassign $chain index scan_in scan_out clock order
  puts "chain $index: $scan_in to $scan_out on $clock, [llength $order] flops"
}
puts "[dict size $on_chain] of $scan_flops scan flops on [llength $chains] chains: $chain_file"
