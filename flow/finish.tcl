# ==============================================================================
# finish.tcl : fill, supplies, final database, netlist and DEF
# ==============================================================================

source flow/common.tcl
open_stage $build_dir/9_eco_swap.odb 0

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The placer matches each gap's implant to its neighbours, so every flavour
# is offered
set fill_masters {}
foreach vt $vt_flavours {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

save_stage 10_final

# The netlist leaves out fill and taps, which have no function
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build_dir/10_final.v
write_def $build_dir/10_final.def
