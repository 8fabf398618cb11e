# ==============================================================================
# synth.tcl : Yosys synthesis at the slow corner
# ==============================================================================

yosys -import
source flow/settings.tcl

set build_dir     $::env(BUILD_DIR)
set source_files  $::env(SYNTH_FILES)
set include_dirs  [expr {[info exists ::env(SYNTH_INCLUDES)] ? $::env(SYNTH_INCLUDES) : {}}]
set liberty_files [corner_libs $synth_corner]

set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Cells and macros stay black boxes; the RTL instantiates ICGx1 and the SRAMs
foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

set slang_args [list --top $design_name --ignore-assertions -D SYNTHESIS]
foreach dir $include_dirs {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$source_files
setattr -unset init
hierarchy -check -top $design_name

# The solver's three units decode the same schedule, so their select registers
# are equal and would be merged into one set whose nets cross the die to every
# unit (a lane's 'tail' reached the other lane's frame through 1,100 ps of
# buffers). Kept registers are not merged.
yosys proc
setattr -set keep 1 w:u_solver.* %ci1 t:\$dff %i
# FSM extraction crashed on kept state registers, and the solver's few state
# registers gain nothing from recoding
setattr -set fsm_encoding {"none"} w:u_solver.*

# ------------------------------------------------------------------------------
# Generic synthesis, flat
# ------------------------------------------------------------------------------

# Resource sharing took six minutes on the full design and saved under 2% of
# the cells, so it is left out to keep synthesis inside the CI time.
# Multipliers are mapped as Booth-encoded partial products, which took 15,600
# cells (9%) off the design.
synth -flatten -top $design_name -run :fine -noshare -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# The carry lookahead map again here: without it the adders that techmap
# builds stay ripple chains, which ABC does not restructure (a 37-bit sum in
# the solver was a chain of about 30 MAJx2 cells, about 1,000 ps)
synth -top $design_name -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

set dff_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]VT_${synth_corner}_nldm_220123.lib] 0]
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

# ABC's own buffering chained a select of 250 loads through 25 buffers, so
# this script leaves buffering to repair_design, which builds trees.
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $build_dir/abc.constr -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ------------------------------------------------------------------------------
# Check and write
# ------------------------------------------------------------------------------

tee -o $build_dir/synth_check.txt check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# ------------------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------------------

set cells 0
set logic 0
set flops 0
set slvt  0
set stat [open $build_dir/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(\S+))$} $line -> count cell flavour]} continue
  incr cells $count
  if {![regexp {^(BUF|TIE)} $cell]} { incr logic $count }
  if {[regexp {^(DFF|SDF)} $cell]} { incr flops $count }
  if {$flavour eq "SL"} { incr slvt $count }
}
close $stat

set report [open $build_dir/synth_cells.txt w]
puts $report [format "%-16s %8d" "cells" $cells]
puts $report [format "%-16s %8d" "logic_cells" $logic]
puts $report [format "%-16s %8d" "flops" $flops]
puts $report [format "%-16s %8.1f %%" "slvt_share" [expr {100.0 * $slvt / $cells}]]
close $report
