# ==============================================================================
# scan.tcl : plain flops swapped for their scan twins
# ==============================================================================

source flow/common.tcl
open_stage $build_dir/4_taps.odb 0

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The two masters differ in their pins, so swapMaster refuses them: each flop is
# rebuilt under its own name on the same nets, and SI and SE stay open until the
# chains are stitched after global placement
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> plain flavour]} continue
  if {![dict exists $scan_twins $plain]} {
    utl::error FLW 10 "[$inst getName]: $master_name has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $plain]_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 11 "[dict get $scan_twins $plain]_$flavour is not in the libraries"
  }

  set name [$inst getName]
  set nets {}
  foreach pin $scan_kept_pins {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set plain_left 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    incr plain_left
  }
  if {[string match SDF* $master_name]} {
    incr scan_flops
  }
}
if {$plain_left || $scan_flops != $swapped || $swapped == 0} {
  utl::error FLW 12 "$swapped flops swapped, $scan_flops scan flops, $plain_left plain flops left"
}
puts "swapped $swapped flops for scan flops"

check_supplies 0

save_stage 4_scan
