# ==============================================================================
# settings.tcl : flow settings of pucch_demod, by stage
# ==============================================================================

set design_name     pucch_demod
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# The first flavour gives the flops and the clock buffers
set vt_flavours     {L R SL}
set site_name       asap7sc7p5t
set row_height      0.270
set site_width      0.054
set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set macro_masters   {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64 fakeram_32x46}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# Liberty by corner; the macros have a typical view only
proc corner_libs {corner} {
  set files {}
  foreach vt $::vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    }
    lappend files {*}[glob $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }
  foreach master $::macro_masters {
    lappend files $::lib_dir/$master.lib
  }
  return $files
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_corner    SS
set clock_period_ps 1017.25
# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH later
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set abc_driver      BUFx2_ASAP7_75t_L
set abc_load_ff     3.898
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set slvt_share_max  0.32

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline was fixed at RTL freeze (8601f4d), where 53 % utilization gave
# this side, and later RTL changes leave it as it is
set outline_side_um 280.26
set core_margin     2.16
set macro_halo      2.0
set pin_channel     12.0
set east_keepout    16.0
set tap_distance    25
set tap_cell        TAPCELL_ASAP7_75t_L
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_pin_layer      M9
set supply_layers         {M1 M2 M5 M6 M8 M9}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each plain flop becomes the scan flop of its drive and flavour
set scan_twins      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_kept_pins  {D CLK QN}
# Chains by clock root, numbered from scan_in[0] in this order
set scan_chains     {clk_core 7 clk_cfg 1}
set scan_enable_group  32
set scan_enable_buffer BUFx4_ASAP7_75t_L

# Synthesis must not map to scan flops, but the placement stages resize the
# swapped ones, so OpenROAD reads the list with only the falling-edge SDFL barred
if {[namespace exists ::ord]} {
  set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells SDF*]
  lappend dont_use_cells SDFL*
}

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set signal_min_layer      M2
set signal_max_layer      M7
set clock_min_layer       M4
set place_density         0.60
set setup_margin_ps       0
set hold_margin_ps        10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, where M5 has 19
set clock_wire_layer           M5
# Clock cells are SLVT, while the flops keep the first flavour
set clock_root_mux             AO21x2_ASAP7_75t_SL
set clock_root_driver          BUFx16f_ASAP7_75t_SL
set clock_root_buffer          BUFx12_ASAP7_75t_SL
set clock_buffers              {BUFx12_ASAP7_75t_SL}
# Trunk cells must differ from the tree's, or the tree builder skips their nets
set clock_tap_buffer           BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer         BUFx16f_ASAP7_75t_SL
# A BUFx16f repeating an M5 wire is fastest per micron at 100 to 120 um
# spacing at SS (0.43 ps/um, against 0.45 at 80 um), and on M6 or M7 at 150 um
set clock_trunk_step_um        120
set clock_tile_um              75
set clock_gate_cell            ICGx4_ASAP7_75t_SL
# A gate that drove seven inner gates and a tap took 38.8 ps as ICGx4 at SS,
# and such branches were the latest of the tree (run 030)
set clock_outer_gate_cell      ICGx8DC_ASAP7_75t_SL
# A gate gets a copy in each tile that holds at least this many of its
# registers, or whose registers lie this far from the gate's main group
set clock_gate_split_min       150
set clock_gate_split_reach_um  100
# Clock gates of one tile within this distance of each other, this many or
# more, get a buffer of their own below the tile's head
set clock_gate_group_um        10
set clock_gate_group_min       4
# Leaves of 40 registers over 50 um left 27 clock pins over the 60 ps slew
# limit at TT after routing (run 023)
set clock_cluster_size         30
set clock_cluster_diameter_um  35
set clock_balance_buffer       BUFx4_ASAP7_75t_SL
set clock_balance_step_ps      20
set clock_balance_tolerance_ps 10
set clock_balance_rounds       6
# A balance point whose registers spread further is split into its subtrees
set clock_point_spread_ps      30
set sram_leaf_reach_um         30
set clock_sram_buffer          BUFx12_ASAP7_75t_SL
set clock_leaf_reach_um        25
# A leaf of this many registers or more over a wider half-perimeter is cut in two
set clock_leaf_span_um         55
set clock_leaf_split_registers 20
set clock_skew_max_ps          80
set clock_insertion_max_ps     350
set hold_area_share_max        0.10
set setup_repair_passes        20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's global-route capacity held back for the detailed
# router. After five iterations on one placement the platform's 0.25 on
# every layer left 2.5 times the overflow of these values, nearly all of it
# at the inside corner of the L.
set route_adjustments     {M2 0.20 M3 0.20 M4 0.15 M5 0.15 M6 0.15 M7 0.10}
set route_iterations      30
# While overflow remains, the global router drops clock rules net by net and
# reruns all its iterations each time (GRT-0273), so no net keeps a rule
set clock_ndr             0
set antenna_margin        20
set antenna_iterations    5
set eco_hold_setup_margin_ps 15
set eco_slew_margin_percent  10
set droute_iterations     64

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Threshold-voltage swap after the ECO route. The stage times the wires that
# sign-off reads, and the margin covers only the sign-off run's own models.
set eco_swap_setup_margin_ps 3
set eco_swap_passes          100

# Later capture clocks after the swaps: a clock leaf buffer whose flops capture
# a failing path may take a slower flavour, which keeps its pins and wires.
# Its flops must keep this much shift-mode hold beyond the added delay (hold at
# sign-off: 6.4 ps at FF in shift, run 035), and its output this slew at SS
# (clock-pin limit 60 ps at TT; leaf outputs 14 to 34 ps at SS in run 035).
set eco_skew_rounds          3
set eco_skew_endpoints       50
set eco_skew_hold_margin_ps  5
set eco_skew_max_slew_ps     40
# A later leaf keeps this margin to the skew limit at SS, the corner with the
# least room in run 035 (74.8 ps between the clocks, 55.3 at FF, 52.8 at TT)
set eco_skew_skew_margin_ps  5

# No decap after routing: its M1 obstructions can break spacing to wires
set fill_cells            {FILLER FILLERxp5}
set rcx_rules             $platform_dir/rcx_patterns.rules
