# ==============================================================================
# taps.tcl : well taps and end caps on every row
# ==============================================================================

source flow/common.tcl
open_stage $build_dir/3_pdn.odb 0

# The rows are already cut a halo short of the macros, so every row beside a
# macro ends in a tap and no short row goes without one
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_supplies 0

save_stage 4_taps
