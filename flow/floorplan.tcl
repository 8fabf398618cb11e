# ==============================================================================
# floorplan.tcl : L outline, rows, macros, pins and tracks
# ==============================================================================

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The bounding box is a square of side S whose northeast quarter is a notch.
# With the core inset by m, its area is (S - 2m)^2 - (S/2)^2.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # A plain flop counts at the size of the scan twin that replaces it
  if {[regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> plain flavour]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $plain]_$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set m $core_margin
set side $outline_side_um
set half [expr {$side / 2}]

set die_outline [list 0 0  $side 0  $side $half  $half $half  $half $side  0 $side]

set west  $m
set south $m
set east  [expr {$side - $m}]
set north [expr {$side - $m}]
set notch_x [expr {$half - $m}]
set notch_y [expr {$half - $m}]
set core_outline [list $west $south  $east $south  $east $notch_y  $notch_x $notch_y \
                       $notch_x $north  $west $north]

initialize_floorplan -site $site_name -die_area $die_outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

set core_polygon [expr {($east - $west) * ($north - $south) - ($east - $notch_x) * ($north - $notch_y)}]
puts [format "outline: side %.2f um, core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $side $core_polygon $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_polygon}]]

# Nothing may enter the notch: block placement and every routing layer there
odb::dbBlockage_create $block [dbu $half] [dbu $half] [dbu $side] [dbu $side]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [dbu $half] [dbu $half] [dbu $side] [dbu $side]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros of one group by master and path, ordered by bank index
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name -> index]} continue
    lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  if {![llength $ordered]} {
    utl::error FLW 10 "no $master matches $pattern"
  }
  return $ordered
}

# Lower left corner in microns, snapped to the sites in x. In y the rows and
# the M4 tracks coincide every 8 rows (2.16 um), so the macro pins, which lie
# on a 48 nm grid, land on tracks.
set macro_y_grid [expr {8 * $row_height}]
proc put_macro {inst x y orientation} {
  set x [expr {$::west + [snap [expr {$x - $::west}] $::site_width]}]
  set y [expr {$::south + [snap [expr {$y - $::south}] $::macro_y_grid]}]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set re_banks   [find_macros fakeram_256x128    {^u_re_buffer\..*g_bank\[(\d+)\].*\.u_macro$}]
set cov_banks  [find_macros fakeregfile_64x64  {^u_cov_store\..*g_bank\[(\d+)\].*\.u_macro$}]
set llr_banks  [find_macros fakeregfile_128x64 {^u_llr_out\..*g_bank\[(\d+)\].*\.u_macro$}]
set taps_ram   [find_macros fakeram_32x46      {^u_smoother\..*u_taps_ram\..*u_macro()$}]
set desc_ram   [find_macros fakeregfile_64x64  {^u_desc_queue\..*u_ram\..*u_macro()$}]

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}
proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

set re_width   [width_of  [lindex $re_banks 0]]
set re_height  [height_of [lindex $re_banks 0]]
set cov_width  [width_of  [lindex $cov_banks 0]]
set cov_height [height_of [lindex $cov_banks 0]]
set llr_width  [width_of  [lindex $llr_banks 0]]
set llr_height [height_of [lindex $llr_banks 0]]
set taps_width [width_of  $taps_ram]

set h $macro_halo
set c $pin_channel

# RE banks: a row of two facing pairs that hangs from the notch edge, centred
# one channel west of the inside corner so that the east arm keeps room for
# the combiner. Pins face the channel inside each pair.
set re_centre [expr {$notch_x - $c}]
set re_bottom [expr {$notch_y - $re_height}]
set pair_width [expr {2 * $re_width + $c}]
set pair_west  [expr {$re_centre - $h - $pair_width}]
set pair_east  [expr {$re_centre + $h}]
foreach {bank x orientation} [list \
    0 $pair_west                                  MY \
    1 [expr {$pair_west + $re_width + $c}]        R0 \
    2 $pair_east                                  MY \
    3 [expr {$pair_east + $re_width + $c}]        R0] {
  put_macro [lindex $re_banks $bank] $x $re_bottom $orientation
}

# Covariance banks: four columns of two, as two facing pairs, set against
# the notch edge one channel above the RE banks
set cov_block_width [expr {4 * $cov_width + 2 * $c + 2 * $h}]
set cov_west   [expr {$notch_x - $cov_block_width}]
set cov_bottom [expr {$notch_y + $c}]
set column_x [list \
  $cov_west \
  [expr {$cov_west + $cov_width + $c}] \
  [expr {$cov_west + 2 * $cov_width + $c + 2 * $h}] \
  [expr {$cov_west + 3 * $cov_width + 2 * $c + 2 * $h}]]
set column_orientation {MY R0 MY R0}
for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank / 2}]
  set y [expr {$cov_bottom + ($bank % 2) * ($cov_height + 2 * $h)}]
  put_macro [lindex $cov_banks $bank] [lindex $column_x $column] $y [lindex $column_orientation $column]
}
set cov_top [expr {$cov_bottom + 2 * $cov_height + 2 * $h}]

# Taps SRAM above the covariance banks against the notch edge, pins west
# toward the smoother
put_macro $taps_ram [expr {$notch_x - $taps_width}] [expr {$cov_top + $c}] R0

# LLR banks stacked in the east arm, pins west toward the combiner; the strip
# east of them keeps the output registers next to the east pins
set llr_x [expr {$east - $east_keepout - $llr_width}]
set llr_bottom [expr {$south + ($notch_y - $south - 2 * $llr_height - 2 * $h) / 2}]
for {set bank 0} {$bank < 2} {incr bank} {
  put_macro [lindex $llr_banks $bank] $llr_x [expr {$llr_bottom + $bank * ($llr_height + 2 * $h)}] R0
}

# Descriptor FIFO against the west edge of the corner quadrant, pins east
put_macro $desc_ram $west [expr {$south + $c + $h}] MY

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

# Every macro upright, on the grid, inside the core L and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {[$inst getOrient] ni {R0 MY}} {
    puts "illegal macro $name: orientation [$inst getOrient]"
    incr illegal
  }
  if {($x0 - [dbu $west]) % [dbu $site_width] || ($y0 - [dbu $south]) % [dbu $row_height]} {
    puts "illegal macro $name: off the placement grid"
    incr illegal
  }
  set inside [expr {$x0 >= [dbu $west] && $y0 >= [dbu $south] && $x1 <= [dbu $east] && $y1 <= [dbu $north]}]
  set in_notch [expr {$x1 > [dbu $notch_x] && $y1 > [dbu $notch_y]}]
  if {!$inside || $in_notch} {
    puts "illegal macro $name: outside the core L"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {$x0 < [$obox xMax] && [$obox xMin] < $x1 && $y0 < [$obox yMax] && [$obox yMin] < $y1} {
      puts "illegal macro $name: overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal} {
  utl::error FLW 11 "$illegal macro placement faults"
}
puts "[llength $macros] macros are legal"

# Rows stop a halo short of every macro
cut_rows -endcap_master $tap_cell -halo_width_x $h -halo_width_y $h

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ports in bus order, bits ascending
proc ordered_ports {patterns} {
  set keyed {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend keyed [list $base $bit $name]
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Spread ports evenly over one stretch of an edge, on the layer's tracks.
# The pin placer does not take a polygon die, so the pins are placed here.
proc spread_pins {names edge from to} {
  set track 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {max(2 * $track, floor(($to - $from) / $count / $track) * $track)}]
  set start [expr {$from + ($to - $from - ($count - 1) * $step) / 2}]
  set start [expr {[snap [expr {$start - $offset}] $track] + $offset}]
  if {$start < $from || $start + ($count - 1) * $step > $to} {
    utl::error FLW 12 "$count pins do not fit on the $edge edge between $from and $to um"
  }
  set position $start
  foreach name $names {
    switch $edge {
      west  { set layer $::pin_layer_horizontal; set size {0.2 0.024}; set location [list 0.1 $position] }
      east  { set layer $::pin_layer_horizontal; set size {0.2 0.024}; set location [list [expr {$::side - 0.1}] $position] }
      south { set layer $::pin_layer_vertical;   set size {0.024 0.2}; set location [list $position 0.1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# West: RE input beside ingest in the north arm. East: LLR and report streams
# below the notch. South: the clock pins at the west end, 396.5 um from the
# farthest clock pin (run 030), then the descriptor, test and configuration
# ports up to 5/12 of the side, over the corner quadrant's control logic.
set clock_end  [expr {$c + 8}]
set south_end  [expr {5.0 * $side / 12}]
set desc_end   [expr {$clock_end + ($south_end - $clock_end) / 3}]

spread_pins [ordered_ports {re_tdata[*] re_tvalid re_tlast re_tready}] west [expr {$half + $c}] [expr {$side - $c}]
spread_pins [ordered_ports {llr_*}] east $c [expr {$half / 2}]
spread_pins [ordered_ports {rpt_*}] east [expr {$half / 2}] [expr {$half - $c}]
spread_pins {scan_clk clk_core clk_cfg} south $c $clock_end
spread_pins [ordered_ports {desc_* rst_* test_mode scan_en scan_in[*] scan_out[*]}] south [expr {$clock_end + 4}] $desc_end
spread_pins [ordered_ports {cfg_*}] south $desc_end [expr {$south_end - $c}]

save_stage 2_floorplan
