# ==============================================================================
# pucch_demod.toml : sign-off configuration of pucch_demod
# ==============================================================================

include = "signoff/pucch_demod.limits.toml"
design  = "design.json"

# clk_cfg is divided from the same source as clk_core and phase-aligned, so
# transfers between them are timed as synchronous paths
related_clocks = [["clk_core", "clk_cfg"]]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/10_final.odb"
gds   = "build/flow/10_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The kit's fakeregfile models have other ports than their LEF, so the
# project's own models stand in
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

# AXI4-Lite answers only OKAY (00) and SLVERR (10), and bit 15 of the report
# word is reserved and zero
[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]", "rpt_tdata[15]"]
reason = "the slave returns only OKAY and SLVERR, whose low bit is 0, and report bit 15 is reserved as zero"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties scan_out low, and the layout drives it from scan chains that are added after synthesis"

# ------------------------------------------------------------------------------
# Outline frozen with the RTL
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 280.26
max    = 280.26

[[goal]]
figure = "die_height_um"
min    = 280.26
max    = 280.26

# ------------------------------------------------------------------------------
# Hand-off views committed at release
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"
