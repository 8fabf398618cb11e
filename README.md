# Cassiopeia-Pucch (`pucch_demod`)

`pucch_demod` is a four-antenna 5G PUCCH format 2 coherent demodulator for a base-station distributed-unit
accelerator. It regenerates the DMRS pilots, estimates and smooths the channel, accumulates the residual
covariance of each PRB, factors it by Cholesky to form MRC or IRC weights, and returns 8-bit QPSK LLRs and a
report per user. It is one flat ASAP7 block with 16 SRAMs, clocked at 983.04 MHz, in an L-shaped outline.

![Routed L outline of run 024, drawn from its GDS](runs/024-clean-flow-distance-copies.png)

**Status: not signed off.** The RTL is complete, passes its bench, unit benches, coverage and mutant bars, and
is frozen at commit 8601f4d with the outline it gives (a 280.26 um square box less its 140.13 um northeast
notch, 58,909 um2 of die). One change after freeze (ac6386c) has its reason in the specification. It
synthesizes to 147,590 cells, under the sign-off bar of 150,000. Run 024, a clean `make signoff` of commit
ac6386c, ran end to end to SIGNOFF FAIL in 7 h 15 min. It routed with no violations before and after the ECO,
and 23 checks pass, among them DRC, LVS, routing, equivalence, gate-level simulation, crossings and IR drop.
Setup misses by 57.4 ps, clock slew at TT and slew at SS are open, `goals` fails on an outline that the
floorplan stage had shrunk, and `record` has no recorded run. The outline, shift-mode hold in the ECO and
smaller clock-tree leaves have been fixed since (runs 025 and 026), with no signed-off run yet. The open items
are listed below.

## Targets

The table compares each target of the specification with the latest measurement. Figures from placement,
clock-tree or global-route databases use estimated parasitics, and every figure rests on typical-only SRAM
views, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained PRB rate (bench `workload`) | <= 72 cycles per PRB | 71.87 at COMB_LANES = 1 | sign-off `bench`, runs 017 and 023 |
| PRB rate at 2 and 4 lanes (`make lanes`) | <= 72 | 71.74 and 71.67 | `scripts/lane_rates.sh` steps, 69b6ebf |
| PRB rate of back-to-back one-PRB, two-symbol users (`make lanes`, run `one_prb`) | <= 72 | 88.49 at COMB_LANES 1, 2 and 4 (miss) | `make lanes`, `prb_rate_one_prb` in `signoff/pending` |
| Solver latency, covariance read to weights | <= 72 cycles | 63 (fixed) | `make solver-latency`, run 024 |
| Size | about 50,000 cells; sign-off allows 150,000 | 147,590 logic cells | run 024, ac6386c |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | -57.4 ps on 405 endpoints, worst from `re_tvalid` through the ECO's hold buffers (run 024); run 023 had -34.3 ps on 66 | run 024, ac6386c |
| Hold at SS and FF, 8 ps | >= 0 | met at SS, TT and FF in the functional mode; -0.1 ps at FF on 1 path from `cfg_rready` in shift mode | run 024, ac6386c |
| Clock skew over clk_core flops and SRAM clock pins | <= 80 ps | 99.2 / 80.5 / 84.0 ps at SS / FF / TT, routed (run 023: 74.1 / 59.7 / 58.2) | `make clock-report`, run 024 |
| Skew between clk_core and clk_cfg endpoints | <= 80 ps | 102.9 / 54.4 / 71.8 ps at SS / FF / TT, routed (run 023: 75.4 / 39.4 / 53.0) | run 024 |
| Insertion delay | <= 350 ps | 555.7 / 387.8 / 442.0 ps at SS / FF / TT, routed | run 024 |
| Hold-buffer share of cell area | <= 10% | 5.22% | run 024, `make cell-shares` |
| SLVT share of cells | <= 32% | 7.16% | run 024 |
| Start utilization | 53% | 52.6% of 56,506 um2 at the frozen side of 280.26 um (8ed4560); run 024's shrunk die gave 52.8% of 56,284 um2 at start and 58.7% after the ECO | run 024, ac6386c |
| Scan chains | 7 on clk_core, 1 on clk_cfg, south edge | every chain shifts (SCAN PASS); chains traced on the final layout | `make scan-shift`, `make check-final`, run 024 |
| Control outputs known after reset (four-state) | all known | 10 of 10 known from cycle 2 | `make reset-four-state`, run 024 netlist |
| Line and branch coverage | >= 90% | 99.83% of lines, 97.22% of branches | sign-off `coverage`, runs 017 and 024 |
| Mutants caught | 26 of 30 and 14 of 20 | 93.3% of all (28 of 30) and 90.0% in control (18 of 20); survivors 19, 27, 95 and 97 are argued in doc/verification.rst | sign-off `mutants`, runs 017 and 023 |
| Routing on M1 to M7, DRC | clean | 0 violations and 0 antenna nets after detailed routing and after the ECO route; DRC and LVS pass | runs 023 and 024 |
| Static IR drop | <= 3% per rail | 1.63% on VDD and 1.28% on VSS; sign-off `ir` passes | run 024 |

## Open items

The open sign-off checks and the misses of the project's own checks are also in `signoff/pending`, with their
figures.

- **ECO route.** In run 022 the ECO route stopped twice on pins without an access point (DRT-1231), on registers
  that the ECO had not touched, and its third attempt left 996 violations. The stage now destroys every signal
  wire and routes the whole design again from the global route's guides (0497b4f). On run 022's repaired database
  that took 94 minutes at 4 threads and left 0 violations (run 026), and in run 024 36 minutes at 10 threads, again
  with 0 violations. The stage reports its count without stopping, so that sign-off judges it.
- **Setup.** -57.4 ps at SS on 405 endpoints in the sign-off of run 024. Its worst path runs from `re_tvalid`
  through two hold buffers that the ECO's own hold repair put in, where the nets it changes have no parasitics,
  into the 128 enables of `u_ingest.buffer_data`; the ECO's setup repair had ended at -27.0 ps, with its worst
  paths in the solver's column unit. Run 023 had -34.3 ps on 66 endpoints, all from one register of the solver
  normalization, whose copy for each of the eight parts (ac6386c, with its reason in the specification,
  Floorplan) took setup at global route from -59.4 ps (run 022) to -43.8 ps (run 024).
- **Hold in shift mode.** Met in the functional mode at every corner (run 024). In shift mode at FF one path from
  `cfg_rready` misses by 0.1 ps (run 024; run 023 had 7 from `cfg_wdata` at up to 2.7 ps), because that run's ECO
  repaired hold in the functional mode only. Its hold repair now also times the configuration inputs from the
  mean clk_core arrival, as shift mode does (c1a6130), which added 51 hold buffers on run 022's routed database
  (run 026), not yet signed off.
- **Slew.** 43 pins over the limit at SS, worst 0.341 ns against 0.32 ns on data pins (run 024). The 0.442 ns on
  the constant test nets of run 023 is gone since the ECO lifts their case analysis for design repair (ef9ea6d).
  Every port has a buffer, and the low tie's long net is split.
- **Clock tree.** Skew was met at every corner on the routed tree of run 023 (74.1 ps at SS), as was the skew
  between clk_core and clk_cfg (75.4 ps), with 27 clock pins over the 60 ps slew limit at TT (81.7 ps). On the
  RTL of ac6386c the same tree settings missed skew (99.2 ps at SS, 102.9 ps between the clocks) and had 159
  clock pins over the slew limit, worst 99.3 ps on solver lane 0 (run 024). Leaves of at most 30 registers within
  35 um, in place of 40 within 50 (744c3e8), took the worst clock-pin slew at SS with global-route parasitics
  from 123.6 to 62.1 ps on run 024's placement (run 025), at the cost of about 320 clock buffers. Insertion (555.7 ps at SS, run 024) has missed its
  limit on three different tree designs: trees rooted near the L's centroid (runs 008 and 010), a trunk into each
  arm with tile taps (run 012), and clock pins at the west end of the south edge (run 014, 545.4 ps on estimated
  parasitics). Balancing brings every branch to the latest one, behind the clock gates, so it stays listed with its
  best figure.
- **Equivalence to the RTL.** In run 017 the `rtl` check passed, but 1,037 of 61,361 compare points, in combiner
  products, rest on 20,000 random cycles rather than a proof.
- **Mutant survivor.** The zero-flag mutant of a solver normalization unit, from an earlier draw, survives every
  test tried and is argued equivalent, not proved (doc/verification.rst).
- **Sign-off of run 024.** The first `make signoff` of the current flow from an empty build to a verdict:
  SIGNOFF FAIL with 23 checks passed. `slack`, `clocks` and `electrical` are open with the rows above. `goals`
  fails because the floorplan stage sized the outline from each run's cells, so the change after freeze shrank
  the die to 279.72 um against the frozen 280.26 um; the outline is now a setting (8ed4560). `record` fails because
  runs/signoff.csv is not recorded until the figures settle.
- **Run time.** Run 024 (`make signoff THREADS=10` from an empty build) spent 104 minutes in timing repair at
  placement and 66 in global routing, twice run 022's, while other runs shared the machine. Its global route's hold
  repair met 2,849 endpoints, nearly all scan inputs whose chain neighbours hang on different branches of the
  clock tree. Its ECO route reran the whole design clean in 36 minutes. The flow took 5 h 29 min to reach
  sign-off, which took 85 minutes more, and the own checks 22 minutes after that (7 h 15 min in all). The
  own checks now run beside the sign-off run.
- **RTL freeze** is declared at 8601f4d. After it, an RTL change needs a reason from a report, a review or a
  failing test. The outline is in the specification (Floorplan) and in the sign-off configuration as goals.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface, unit interfaces, integration notes, design review and verification (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` holds the generators of the two generated tables |
| `sim/` | Behavioural models of the SRAM macros and the clock-gate cell |
| `model/` | Python reference model (`pucch_model`), its tests and the case generator |
| `tests/cases/` | Bench cases written by `model/gen_cases.py` |
| `tb/` | Top-level testbench, scan-shift and four-state reset benches; `tb/unit/` holds the unit testbenches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings by stage |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `scripts/` | The project's own checks (floorplan and scan, clock latency, cell shares, scan shift, reset, solver latency), GDS merge, lane rates, layout picture, and the hand-off views' chain file, read-back checks, pin tables and manifest |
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
| `make groute droute eco finish gds views` | Routing, ECO repair on the routed database and its routing in a second session, fill, GDS and the hand-off views in `build/views` with their read-back checks and manifest (see `doc/integration.rst`) |
| `make picture`, `make gds-picture` | Pictures of the placed database and of the routed GDS |
| `make signoff` | The flow to GDS, then `signoff run` in full with the own checks beside it (`make signoff-checks`), their logs in `build/flow/own_checks` |
| `make unit`, `make solver-latency` | Unit benches; the solver's latency against 72 cycles |
| `make scan-shift`, `make reset-four-state` | Shift through every chain; control outputs known after reset |
| `make clock-report`, `make cell-shares` | Clock latency at every flop and macro clock pin; hold-buffer and SLVT shares |
| `make lanes` | Rates of the workload and of back-to-back one-PRB users at COMB_LANES 1, 2 and 4 |

A stage runs again only when the content of its inputs changed, including its part of `flow/settings.tcl`. The
continuous integration run (`bash .ci/run` from a fresh clone with an empty HOME) took 1,112 s on commit 79fda8d,
within its 20-minute aim; the flow to placement is 632 s of it.