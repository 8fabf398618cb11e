# ==============================================================================
# func.sdc : functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk_cfg comes from the same source as clk_core at half the rate and in phase,
# so every path between the two is a timed synchronous path
create_clock -name clk_core -period 1017.25 [get_ports clk_core]
create_clock -name clk_cfg  -period 2034.50 [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the root muxes pass clk_core and clk_cfg, and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_clock [at_mean_arrival clk_core]
set cfg_clock  [at_mean_arrival clk_cfg]

# RE input
set re_inputs  [get_ports {re_tdata[*] re_tvalid re_tlast}]
set re_outputs [get_ports re_tready]
set_input_delay  {*}$core_clock -max 410 $re_inputs
set_input_delay  {*}$core_clock -min 0   $re_inputs
set_output_delay {*}$core_clock -max 410 $re_outputs
set_output_delay {*}$core_clock -min 0   $re_outputs

# Descriptors
set desc_inputs  [get_ports {desc_tdata[*] desc_tvalid}]
set desc_outputs [get_ports desc_tready]
set_input_delay  {*}$core_clock -max 550 $desc_inputs
set_input_delay  {*}$core_clock -min 0   $desc_inputs
set_output_delay {*}$core_clock -max 550 $desc_outputs
set_output_delay {*}$core_clock -min 0   $desc_outputs

# LLR output
set llr_inputs  [get_ports llr_tready]
set llr_outputs [get_ports {llr_tdata[*] llr_tvalid llr_tlast}]
set_input_delay  {*}$core_clock -max 410 $llr_inputs
set_input_delay  {*}$core_clock -min 0   $llr_inputs
set_output_delay {*}$core_clock -max 410 $llr_outputs
set_output_delay {*}$core_clock -min 0   $llr_outputs

# Reports
set rpt_inputs  [get_ports rpt_tready]
set rpt_outputs [get_ports {rpt_tdata[*] rpt_tvalid}]
set_input_delay  {*}$core_clock -max 510 $rpt_inputs
set_input_delay  {*}$core_clock -min 0   $rpt_inputs
set_output_delay {*}$core_clock -max 510 $rpt_outputs
set_output_delay {*}$core_clock -min 0   $rpt_outputs

# AXI4-Lite configuration
set cfg_inputs  [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]
set_input_delay  {*}$cfg_clock -max 1020 $cfg_inputs
set_input_delay  {*}$cfg_clock -min 0    $cfg_inputs
set_output_delay {*}$cfg_clock -max 1020 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0    $cfg_outputs

# Resets
set_input_delay {*}$core_clock -max 510  [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0    [get_ports rst_core_n]
set_input_delay {*}$cfg_clock  -max 1020 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock  -min 0    [get_ports rst_cfg_n]

# Test ports
set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max 510 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs
set_output_delay {*}$core_clock -max 510 $test_outputs
set_output_delay {*}$core_clock -min 0   $test_outputs
