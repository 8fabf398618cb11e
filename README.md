# Cassiopeia-Pucch (`pucch_demod`)

`pucch_demod` is a four-antenna 5G PUCCH format 2 coherent demodulator for a base-station distributed-unit
accelerator. It regenerates the DMRS pilots, estimates and smooths the channel, accumulates the residual
covariance of each PRB, factors it by Cholesky to form MRC or IRC weights, and returns 8-bit QPSK LLRs and a
report per user. It is one flat ASAP7 block with 16 SRAMs, clocked at 983.04 MHz, in an L-shaped outline.

![Routed L outline of run 017, drawn from its GDS](runs/017-frozen-rtl-full-run.png)

**Status: not signed off.** The RTL is complete, passes its bench, unit benches, coverage and mutant bars, and
is frozen at commit 8601f4d with the outline it gives (a 280.26 um square box less its 140.13 um northeast
notch, 58,909 um2 of die). It synthesizes to 149,245 cells, under the sign-off bar of 150,000. Run 017, the full
run of the frozen RTL, routed with no violations and passed DRC, LVS, equivalence to the RTL, gate-level
simulation and the power grid, but its ECO route failed, so it was signed off without the ECO, and it fails on
setup, hold, slew and the clock targets. The flow has changed since for setup at placement (run 018, -27.3 ps)
and for the clock tree's skew (run 019), which a global route of both met hold on (run 020); no routed run has
them yet. The ECO now routes clean (run 021) but has not been signed off. The open items are listed below.

## Targets

The table compares each target of the specification with the latest measurement. Figures from placement,
clock-tree or global-route databases use estimated parasitics, and every figure rests on typical-only SRAM
views, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained PRB rate (bench `workload`) | <= 72 cycles per PRB | 71.87 at COMB_LANES = 1 | sign-off `bench`, run 017 |
| PRB rate at 2 and 4 lanes (`make lanes`) | <= 72 | 71.74 and 71.67 | `scripts/lane_rates.sh` steps, 69b6ebf |
| Solver latency, covariance read to weights | <= 72 cycles | 63 (fixed) | `make solver-latency`, run 017 |
| Size | about 50,000 cells; sign-off allows 150,000 | 149,245 logic cells | run 017, 8601f4d |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | -100.3 ps routed and extracted, 981 endpoints (run 017, no ECO); -27.3 ps placed (run 018); -59.4 ps after global route (run 020) | run 017, 7591b71; runs 018 and 020, be6c538 and e080d4f |
| Hold at SS and FF, 8 ps | >= 0 | -21.9 ps at FF on 151 endpoints, -1.8 ps at SS, routed (run 017, no ECO); +6.5 ps at FF after global route (run 020) | run 017; run 020 |
| Clock skew over clk_core flops and SRAM clock pins | <= 80 ps | 177.2 ps at SS, 136.8 ps at FF routed (run 017); 43.1 / 62.3 / 50.2 ps at SS / FF / TT after the new tree (run 019) | `make clock-report`, runs 017 and 019 |
| Skew between clk_core and clk_cfg endpoints | <= 80 ps | 124.6 ps at SS, 77.6 ps at FF routed (run 017); 37.2 / 72.3 ps (run 019) | runs 017 and 019 |
| Insertion delay | <= 350 ps | 599.7 ps at SS, 420.4 ps at FF routed (run 017); 579.6 / 424.2 ps (run 019) | runs 017 and 019 |
| Hold-buffer share of cell area | <= 10% | 4.29% | run 017, `make cell-shares` |
| SLVT share of cells | <= 32% | 5.92% | run 017 |
| Start utilization | 53% | 52.9% of 56,506 um2 (side 280.26 um), frozen | run 017, 8601f4d |
| Scan chains | 7 on clk_core, 1 on clk_cfg, south edge | every chain shifts (SCAN PASS); chains traced on the final layout | `make scan-shift`, `make check-final`, run 017 |
| Control outputs known after reset (four-state) | all known | 10 of 10 known from cycle 2 | `make reset-four-state`, run 017 netlist |
| Line and branch coverage | >= 90% | 99.83% of lines, 97.22% of branches | sign-off `coverage`, run 017 |
| Mutants caught | 26 of 30 and 14 of 20 | 93.3% of all (28 of 30) and 90.0% in control (18 of 20); survivors 19, 27, 95 and 97 are argued in doc/verification.rst | sign-off `mutants`, run 017 |
| Routing on M1 to M7, DRC | clean | 0 router violations, 0 antenna nets; DRC and LVS pass | run 017 |
| Static IR drop | <= 3% per rail | 1.26% on VDD and 1.31% on VSS; sign-off `ir` passes | run 017 |

## Open items

Every item below is also in `signoff/pending` with its figure.

- **ECO.** The ECO repair of run 017 took routed setup from -100.3 to -27.8 ps and hold at FF from -21.9 to
  +10.0 ps, with the changed nets unrouted. Its route failed because extraction had rewritten the wires of the
  repaired database. With extraction in a session of its own (ec046b6) the ECO routed with 0 violations and 0
  antenna nets (run 021), but that database has not been finished or signed off, so the sign-off of run 017 has
  no ECO.
- **Setup.** Routed setup at SS is -100.3 ps (run 017, no ECO), worst in a solver lane from `norm_amount`.
  Design repair now runs a second pass on the worst endpoint, which gives -27.3 ps at placement (run 018) and
  -59.4 ps after global route (run 020), where the worst path starts at the `re_tvalid` port.
- **Hold.** -21.9 ps at FF on 151 endpoints of run 017, at SRAM inputs, which the ECO repair would fix. Hold is
  met after the global route of run 020.
- **Clock tree.** The tree of run 017 misses skew (177.2 ps at SS routed) through registers of solver lane 0 on
  leaves across the inside corner. The tree of run 019 meets both skew limits at every corner and has no clock
  pin over 60 ps of slew at TT, on estimated parasitics, where sign-off found 482 pins over on run 017 (220.7 ps
  at worst). Insertion (579.6 ps at SS) has missed its limit on three
  different tree designs: trees rooted near the L's centroid (runs 008 and 010), a trunk into each arm with tile
  taps (run 012), and clock pins at the west end of the south edge (run 014). Balancing brings every branch to the
  latest one, behind the clock gates, so it stays listed with its best figure, 545.4 ps (run 014).
- **Slew and port buffers.** Sign-off finds 547 pins over the slew limit at SS (worst 0.736 ns at
  `u_ingest.power_square_carry[32]`), and 18 ports, among them `scan_out`, that meet logic without a buffer.
  The scan-enable net of run 011 is now within limits.
- **Equivalence to the RTL.** The `rtl` check passes, but 1,037 of 61,361 compare points, in combiner products,
  rest on 20,000 random cycles rather than a proof.
- **Mutant survivor.** The zero-flag mutant of a solver normalization unit, from an earlier draw, survives every
  test tried and is argued equivalent, not proved (doc/verification.rst).
- **Sign-off verdict of run 017.** SIGNOFF FAIL: 22 checks pass, `slack`, `clocks` and `electrical` are open
  with the rows above, and `record` fails because runs/signoff.csv is not recorded until the figures settle.
  `rtl` and `ir` failed only because their pending rows had nothing left to cover, and those rows are removed.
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