# ==============================================================================
# shift.sdc : scan shift mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: both root muxes pass scan_clk, every scan flop takes SI, the clock
# gates are open and the SRAMs are held off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry twice the margin
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Scan chains, south edge. Each scan_in drives the SI pin of its chain's first
# flop and each scan_out is the QN net of its last, so both are timed in shift.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_clock -max 3000 $scan_inputs
set_input_delay  {*}$scan_clock -min 0    $scan_inputs
set_output_delay {*}$scan_clock -max 3000 $scan_outputs
set_output_delay {*}$scan_clock -min 0    $scan_outputs

# Every other port keeps the same budget in shift
set other_inputs  [get_ports -filter "direction == input && name !~ scan_in* && name != scan_clk" *]
set other_outputs [get_ports -filter "direction == output && name !~ scan_out*" *]
set_input_delay  {*}$scan_clock -max 3000 $other_inputs
set_input_delay  {*}$scan_clock -min 0    $other_inputs
set_output_delay {*}$scan_clock -max 3000 $other_outputs
set_output_delay {*}$scan_clock -min 0    $other_outputs
