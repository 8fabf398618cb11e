# ==============================================================================
# pucch_demod.limits.toml : sign-off limits of the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
# Ceiling: twice the corrected estimate of about 150,000 cells. The first
# estimate of about 50,000 was three times too small at COMB_LANES 1, the
# setting nearest it, with every unit and SRAM at full size.
cells = 300000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power per macro instance, in mW
[power.macro_mw]
fakeram_256x128    = 8.0
fakeregfile_64x64  = 3.0
fakeregfile_128x64 = 3.0
fakeram_32x46      = 1.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# 983.04 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.01725
uncertainty_ns = [0.008, 0.030]

# 491.52 MHz, synchronous and phase-aligned with clk_core
[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.0345
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------------------

# RE input, west edge
[[timing.port]]
name      = "re_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Descriptors, south edge
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# LLR output, east edge
[[timing.port]]
name      = "llr_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Per-user reports, east edge
[[timing.port]]
name      = "rpt_*"
modes     = ["func"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# AXI4-Lite on clk_cfg, south edge
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 1.020]
output_ns = [0.0, 1.020]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Resets, each synchronous to its own clock
[[timing.port]]
name      = "rst_core_n"
modes     = ["func"]
input_ns  = [0.0, 0.510]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rst_cfg_n"
modes     = ["func"]
input_ns  = [0.0, 1.020]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clocks and test ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# Ports, scan shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained clk_core cycles per PRB (both symbols), from the workload run
[[goal]]
figure = "bench_cycles_per_prb"
max    = 72

# Outline frozen with the RTL at 53 % starting utilization: a 280.26 um square
# bounding box less its northeast quarter. The figure counts the bounding box.
[[goal]]
figure = "die_area_um2"
min    = 78545.0
max    = 78546.5
