# Cassiopeia-Pucch (`pucch_demod`)

`pucch_demod` is a four-antenna 5G PUCCH format 2 coherent demodulator for a base-station distributed-unit
accelerator. It regenerates the DMRS pilots, estimates and smooths the channel, accumulates the residual
covariance of each PRB, factors it by Cholesky to form MRC or IRC weights, and returns 8-bit QPSK LLRs and a
report per user. It is one flat ASAP7 block with 16 SRAMs, clocked at 983.04 MHz, in an L-shaped outline.

![Routed L outline of run 011, drawn from its GDS](runs/011-first-routed-pass.png)

**Status: not signed off.** The RTL is complete, passes its bench, unit benches, coverage and mutant bars, and
is frozen at commit 8601f4d with the outline it gives (a 280.26 um square box less its 140.13 um northeast
notch, 58,909 um2 of die). It synthesizes to 149,245 cells, under the sign-off bar of 150,000, and places with
setup at -27.3 ps at SS (run 018). `make signoff` ran end to end once on older RTL (run 011); run 017 is the
full run of the frozen RTL with the denser power grid of run 016. The open items are listed below.

## Targets

The table compares each target of the specification with the latest measurement. Figures from placement or
clock-tree databases use placement parasitics, and every figure rests on typical-only SRAM views, so they are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained PRB rate (bench `workload`) | <= 72 cycles per PRB | 71.87 at COMB_LANES = 1 | `make ci-function`, e04573d |
| PRB rate at 2 and 4 lanes (`make lanes`) | <= 72 | 71.74 and 71.67 | `scripts/lane_rates.sh` steps, 69b6ebf |
| Solver latency, covariance read to weights | <= 72 cycles | 63 (fixed) | `make solver-latency`, 69b6ebf |
| Size | about 50,000 cells; sign-off allows 150,000 | 149,245 logic cells | run 017, 8601f4d |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | -27.3 ps placed (ideal clocks, run 018); -78.4 ps after the clock tree and -77.9 ps after global route (run 017); -497.8 ps routed and extracted on the RTL of run 009 (run 011) | runs 017 (7591b71) and 018 (be6c538); run 011, 12e7f6d |
| Hold at SS and FF, 8 ps | >= 0 | -14.6 ps at SS, -13.0 ps at FF after the clock tree (run 015); -12.6 ps at FF routed and extracted on the RTL of run 009 | run 015, 6f529b8; run 011 |
| Clock skew over clk_core flops and SRAM clock pins | <= 80 ps | 53.7 ps at SS, 76.6 ps at FF | run 014, `make clock-report` |
| Skew between clk_core and clk_cfg endpoints | <= 80 ps | 42.3 ps at SS, 78.4 ps at FF | run 014 |
| Insertion delay | <= 350 ps | 545.4 ps at SS, 409.7 ps at FF | run 014 |
| Hold-buffer share of cell area | <= 10% | 4.66% | run 014, `make cell-shares` |
| SLVT share of cells | <= 32% | 4.90% | run 014 |
| Start utilization | 53% | 52.9% of 56,506 um2 (side 280.26 um), frozen | run 017, 8601f4d |
| Scan chains | 7 on clk_core, 1 on clk_cfg, south edge | every chain shifts (SCAN PASS) | `make scan-shift`, run 007 netlist |
| Control outputs known after reset (four-state) | all known | 10 of 10 known from cycle 2 | `make reset-four-state`, run 007 netlist |
| Line and branch coverage | >= 90% | 99.8% of lines, 97.2% of branches | `make ci-function`, e04573d |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `make ci-function`, e04573d |
| Routing on M1 to M7, DRC | clean | 0 router violations, 0 antenna nets; LVS passes | run 011 |
| Static IR drop | <= 3% per rail | 5.74% on VDD and 4.98% on VSS, worst case in the sign-off run's IR logs | run 011 |

## Open items

Every item below is also in `signoff/pending` with its figure.

- **Setup.** Placed setup at SS is -27.3 ps (run 018), within the aim of -51 ps, since design repair runs a
  second pass on the worst endpoint (be6c538). Run 017, which went on from the repair without that pass, has
  -78.4 ps after the clock tree, at the descriptor queue's RAM counter.
- **Hold after the clock tree.** -13.0 ps at FF and -14.6 ps at SS (run 015), after repeaters were put toward
  clock gates far from their hub (-43.2 ps before, run 014). Hold repair still stops with RSZ-0064; the remaining
  misses were not analysed.
- **Clock tree.** Both skew limits are met (run 014) since the stage moves registers off the tree's inner nets.
  Insertion is 545.4 ps at SS against 350. Moving the clock pins to the west end of the south edge did not lower
  it.
- **Sign-off items of run 011.** Slew failed on the scan-enable net, which design repair now buffers (b6d25fc).
  Clock slew at TT was 242.0 ps against 60 on 570 pins, and two port registers were 70.4 ps from the mean clock
  arrival against 50.9, on the tree before the per-arm trunk. The `rtl` check found 32 lane `mantissa`
  registers whose next state differs from the RTL; those registers are gone from the RTL since, and the cause
  was not analysed. The static IR drop is 5.74% on VDD and 4.98% on VSS against 3%, worst at covariance banks in the north arm;
  why the grid is short there was not analysed.
  The sign-off run had not finished its routing check at this commit.
- **ECO stage.** Its first run (run 013) ran out of memory in detailed routing. The stage now routes in a
  session of its own (e378e70), which has not run yet.
- **Mutant survivor.** One survivor in a solver normalization unit is not yet analysed (doc/verification.rst).
- **RTL freeze** is declared at 8601f4d. After it, an RTL change needs a reason from a report, a review or a
  failing test. The outline is in the specification (Floorplan) and in the sign-off configuration as goals.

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
| `make groute droute eco finish gds views` | Routing, ECO repair on the routed database and its routing in a second session, fill, GDS and the hand-off views |
| `make picture`, `make gds-picture` | Pictures of the placed database and of the routed GDS |
| `make signoff` | The flow to GDS, `signoff run` in full and the own checks |
| `make unit`, `make solver-latency` | Unit benches; the solver's latency against 72 cycles |
| `make scan-shift`, `make reset-four-state` | Shift through every chain; control outputs known after reset |
| `make clock-report`, `make cell-shares` | Clock latency at every flop and macro clock pin; hold-buffer and SLVT shares |
| `make lanes` | Workload rate at COMB_LANES 1, 2 and 4 |

A stage runs again only when the content of its inputs changed, including its part of `flow/settings.tcl`. The
continuous integration run (`bash .ci/run` from a fresh clone with an empty HOME) took 1,112 s on commit 79fda8d,
within its 20-minute aim; the flow to placement is 632 s of it.