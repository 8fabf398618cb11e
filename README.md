# Cassiopeia-Pucch (`pucch_demod`)

`pucch_demod` is a four-antenna 5G PUCCH format 2 coherent demodulator for a base-station distributed-unit
accelerator. It regenerates the DMRS pilots, estimates and smooths the channel, accumulates the residual
covariance of each PRB, factors it by Cholesky to form MRC or IRC weights, and returns 8-bit QPSK LLRs and a
report per user. It is one flat ASAP7 block with 16 SRAMs, clocked at 983.04 MHz, in an L-shaped outline.

![Placed and repaired L outline with scan flops, run 009](runs/009-solver-registers-kept.png)

**Status: not signed off.** The RTL is complete and passes its bench, unit benches, coverage and mutant bars.
The flow runs through scan insertion, placement, repair and the clock tree; the routing, finishing, GDS and
view stages are written but have not yet been run on the design, so `make signoff` has not run end to end. Setup
at placement (-439.4 ps), the size (175,208 cells against about 50,000) and the clock insertion delay (568.8 ps
against 350) miss their targets. The RTL is not frozen. The open items are listed below.

## Targets

The table compares each target of the specification with the latest measurement. Figures from placement or
clock-tree databases use placement parasitics and typical-only SRAM views, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained PRB rate (bench `workload`) | <= 72 cycles per PRB | 71.73 at COMB_LANES = 1 | sign-off bench, 1bc2353 |
| PRB rate at 2 and 4 lanes (`make lanes`) | <= 72 | 71.59 and 71.52 | `scripts/lane_rates.sh`, c023599 |
| Solver latency, covariance read to weights | <= 72 cycles | 63 (fixed) | `make solver-latency`, 1bc2353 |
| Size | about 50,000 cells; sign-off allows 150,000 | 175,208 | run 009, 4d63ba1 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | -439.4 ps (placed, ideal clocks) | run 009, 4d63ba1 |
| Hold at SS and FF, 8 ps | >= 0 | +13.4 ps at SS, +7.4 ps at FF after the clock tree | run 010 |
| Clock skew over clk_core flops and SRAM clock pins | <= 80 ps | 80.8 ps at SS, 70.0 ps at FF | run 010, `make clock-report` |
| Skew between clk_core and clk_cfg endpoints | <= 80 ps | 64.3 ps at SS, 77.3 ps at FF | run 010 |
| Insertion delay | <= 350 ps | 568.8 ps at SS, 389.7 ps at FF | run 010 |
| Hold-buffer share of cell area | <= 10% | 3.24% | run 010, `make cell-shares` |
| SLVT share of cells | <= 32% | 4.72% | run 010 |
| Start utilization | 53% | 53.0% of 60,810 um2 (side 290.52 um) | run 007, `make check-floorplan` |
| Scan chains | 7 on clk_core, 1 on clk_cfg, south edge | 8 chains of up to 2,672 flops; every chain shifts (SCAN PASS) | run 007, `make check-floorplan` and `make scan-shift` |
| Control outputs known after reset (four-state) | all known | 10 of 10 known from cycle 2 | `make reset-four-state` on the netlist of run 007 |
| Line and branch coverage | >= 90% | 99.9% of lines, 98.0% of branches | `signoff --only coverage`, 1bc2353 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | `signoff --only mutants`, 1bc2353 |
| Static IR drop, routing, DRC, LVS, antennas | 3% and clean | not run | no routed database yet |

## Open items

Every item below is also in `signoff/pending` with its figure.

- **Setup.** Placed setup at SS is -439.4 ps (run 009), against the aim of -51 ps before the clock tree. The
  solver's sums now fit in one cycle, and its units keep their own select registers. The worst paths are now in
  the covariance accumulator and the smoother, which select a multiplier's operands and multiply in the same
  cycle; the next RTL change registers those operands a cycle ahead, as the solver does. Wide select nets are
  still buffered as chains by slew repair (run 007).
- **Size.** 175,208 cells against an estimate of about 50,000 and a sign-off bar of 150,000. The solver is about
  88,700 cells (each unit of four 18 x 18 multipliers maps to about 8,000 cells, each symbol lane to about
  31,600, mostly frame selects and shifters) and the covariance accumulator about 32,000. COMB_LANES is at 1, its
  smallest setting; no setting comes near 50,000.
- **Clock tree.** Insertion is 568.8 ps at SS against 350, and clk_core skew 80.8 ps against 80 (run 010). The earliest register is clocked 488 ps after the
  pin, because both trees are rooted at the L's inside corner, 84 ps from the south-edge clock pins, and take 7
  to 8 levels. The next step is a trunk from the pins into each arm.
- **Later stages.** Global and detailed routing, fill, GDS, extraction, views and the full sign-off run have
  scripts (`make groute droute finish gds views`, `make signoff`) that were tried on trial databases only.
  Detailed routing waits for placed timing near its target, as the flow's practice requires.
- **Mutant survivor.** One survivor in a solver normalization unit is not yet analysed (doc/verification.rst).
- **RTL freeze** is not declared: setup at placement still calls for RTL changes.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface, unit interfaces, design review and verification (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` holds the generators of the two generated tables |
| `sim/` | Behavioural models of the SRAM macros and the clock-gate cell |
| `model/` | Python reference model (`pucch_model`), its tests and the case generator |
| `tests/cases/` | Bench cases written by `model/gen_cases.py` |
| `tb/` | Top-level testbench, scan-shift and four-state reset benches; `tb/unit/` holds the unit testbenches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings by stage |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `scripts/` | The project's own checks (floorplan and scan, clock latency, cell shares, scan shift, reset, solver latency), GDS merge, lane rates and layout picture |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools and use

The project needs the tools installed on this machine kind: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is
rebuilt by `make`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: installs pytest, then runs `make ci` |
| `make ci` | Model tests, case check, unit benches, bench with coverage and mutants, and the flow to placement with its checks |
| `make repair` | Synthesis, floorplan, power grid, taps, scan swap, placement with chain stitching, and timing repair |
| `make cts` | Clock trees, then setup and hold repair at both corners |
| `make groute droute finish gds views` | Routing, fill, GDS and the hand-off views (not yet run on the design) |
| `make signoff` | The flow to GDS, `signoff run` in full and the own checks |
| `make unit`, `make solver-latency` | Unit benches; the solver's latency against 72 cycles |
| `make scan-shift`, `make reset-four-state` | Shift through every chain; control outputs known after reset |
| `make clock-report`, `make cell-shares` | Clock latency at every flop and macro clock pin; hold-buffer and SLVT shares |
| `make lanes` | Workload rate at COMB_LANES 1, 2 and 4 |

A stage runs again only when the content of its inputs changed, including its part of `flow/settings.tcl`. The
continuous integration run takes longer than its 20-minute aim: synthesis takes about 5 minutes and placement
about 6 at this size.
