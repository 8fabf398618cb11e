# Cassiopeia-Pucch (`pucch_demod`)

`pucch_demod` is a four-antenna 5G PUCCH format 2 coherent demodulator for a base-station distributed-unit
accelerator. It regenerates the DMRS pilots, estimates and smooths the channel, accumulates the residual
covariance of each PRB, factors it by Cholesky to form MRC or IRC weights, and returns 8-bit QPSK LLRs and a
report per user. It is one flat ASAP7 block of about 150,000 cells with 16 SRAMs, clocked at 983.04 MHz, in an
L-shaped outline.

![Run 053's final database, cells coloured by unit](runs/053-units.png)

**Status: main is not signed off.** Run 053 laid out main from an empty build with the clock tree of 35c6295,
whose delay buffers are counted by their measured delay, and its sign-off (`make signoff-checks
SIGNOFF_FLAGS=--record` of 62416d0 on that build) gave SIGNOFF FAIL with 27 checks passed and one failed:
`clocks`, with 45 register clock pins over the 60 ps clock-pin slew limit at TT (worst 83.1 ps), all on seven
leaves of the combiner's entry branches (runs/053-measured-delay-buffers.rst). `electrical` passed, so the
capacitance pin of run 050 is mended. On the routed database the insertion delay is 470.6, 380.5 and 333.9 ps at
SS, TT and FF, so the limit of 350 ps is met at FF and missed at SS and TT, and both skew limits are met at every
corner. Every other own check passed. The other open items are listed below, with the PRB rates of one-PRB users
and of mixed sizes the largest.

## Targets

The table compares each target of the specification with run 053, the layout of 35c6295 from an empty build and its
sign-off of 62416d0, unless a row names another source. Every figure rests on typical-only SRAM views, so the timing, clock and power figures are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained PRB rate (bench `workload`) | <= 72 cycles per PRB | 71.94 at COMB_LANES = 1; 71.81 and 71.74 at 2 and 4 lanes | sign-off `goals`, run 053; `make lanes` on this design with two bench cases added (a copy not kept) |
| Rate of back-to-back one-PRB users | <= 72 cycles per PRB | 88.98 at 1, 2 and 4 lanes (miss) | `make lanes`, 1bf8946 |
| Rate of mixed user sizes (1, 1, 1, 16 PRBs repeating) | <= 72 cycles per PRB | 95.11 / 94.11 / 94.11 at 1 / 2 / 4 lanes (miss) | `make lanes` on this design with the cases mix_1_1_1_16 and mix_1x7_16 added (a copy not kept, as are the branches that held the cases) |
| Solver latency, covariance read to weights | <= 72 cycles | 63 (fixed) | `make solver-latency`, run 053 |
| Size | about 50,000 cells (corrected to about 150,000); sign-off allows 300,000 | 151,324 cells after synthesis, 169,196 routed | sign-off `size`, `make cell-shares`, run 053 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | met, worst +3.3 ps | sign-off `slack`, run 053 |
| Hold at SS and FF, 8 ps | >= 0 | met in both modes, worst +8.3 ps | sign-off `slack`, run 053 |
| Clock skew over clk_core flops and SRAM clock pins | <= 80 ps | 73.1 / 66.4 / 67.4 ps at SS / FF / TT, routed | `make clock-report`, run 053 |
| Skew between clk_core and clk_cfg endpoints | <= 80 ps | 68.2 / 48.2 / 47.8 ps at SS / FF / TT, routed | `make clock-report`, run 053 |
| Insertion delay | <= 350 ps | 470.6 / 333.9 / 380.5 ps at SS / FF / TT, routed (miss at SS and TT) | `make clock-report`, run 053 |
| Clock-pin slew at TT | <= 60 ps | 83.1 ps, 45 of 20,671 pins over, on seven combiner entry leaves (miss) | sign-off `clocks`, run 053 |
| Data slew, capacitance and fanout | Liberty's limits (0.32 ns slew at SS) | met, every item passed in both modes | sign-off `electrical`, run 053 |
| Hold-buffer share of cell area | <= 10% | 1.81% | `make cell-shares`, run 053 |
| SLVT share of cells | <= 32% | 7.21% | `make cell-shares`, run 053 |
| Outline | frozen 280.26 um box less its northeast quarter | 280.26 um, met | sign-off `goals`, run 046, 4caced1 |
| Scan chains | 7 on clk_core, 1 on clk_cfg, south edge | every chain shifts (SCAN PASS, 8 chains, 2,945 shift cycles) | `make scan-shift`, run 053 |
| Control outputs known after reset (four-state) | all known | RESET PASS, every control output known | `make reset-four-state`, run 053 |
| Line and branch coverage | >= 90% | 99.80% of lines, 97.13% of branches | sign-off `coverage`, run 046, 4caced1; passed in run 053 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20; the survivors are argued in doc/verification.rst | sign-off `mutants`, run 053 |
| Equivalence of the final netlist to the RTL | equal | equal, and the twelve bench runs pass on the final netlist | sign-off `equiv`, `rtl`, `gatesim`, run 046, 4caced1; passed in run 053 |
| Routing on M1 to M7, DRC, LVS | clean | 0 violations after detailed routing and after the ECO route; DRC and LVS pass | run 046, 4caced1 |
| Static IR drop | <= 3% per rail | 1.26% on VDD and 1.31% on VSS (189 mW on the workload bench, estimate) | sign-off `ir`, run 046, 4caced1 |

## Release 1.2

Release 1.2 is the commit tagged `release-1.2`. Its design, flow, constraints and committed views are those of
commit 4caced1, and its figures come from run 045 (runs/045-faster-captures.rst): `make signoff THREADS=14
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS with 28 checks passed, and `signoff run signoff/pucch_demod.toml
--release` on the same database gave SIGNOFF PASS with 29 passed, `record` included. The own checks passed except
the clock report's insertion delay. The database is run 043's build restarted at the swap stage, not a build
from empty.

Release 1.2 has the clk_cfg reset fault that d85e31d mends. A descriptor taken at the first clk_core edge that
samples `rst_cfg_n` low can start on the reset values of PIVOT_FLOOR, LLR_SCALE and RES_GAIN, with the taps
programmed before the reset and no status to show it, and a CTRL or TAPS[r] write taken at that edge can land
for one clk_cfg cycle, which can start a queued user on the configuration from before the reset. A parent of
release 1.2 must therefore offer no descriptor and no register write at the edge at which it asserts `rst_cfg_n`.

Release 1.1 (tag `release-1.1`, 7165b3d) came from run 038, which ended in SIGNOFF OPEN with only `slack` open
(setup at SS -16.6 ps on 5 endpoints), and release 1.0 (tag `release-1.0`, 6a99147) from run 035.

The open items of main, as `signoff/pending` gives them:

- `prb_rate_one_prb`: 48 back-to-back one-PRB, two-symbol users take 88.98 cycles per PRB at COMB_LANES 1, 2 and 4 against 72, because each user holds its RE buffer slot for about 176 cycles against the 144 of two slots (make lanes, run one_prb, 1bf8946; 88.49 at 939f2af); the mixed workload run gives 71.94
- `prb_rate_mix`: repeating users of 1, 1, 1 and 16 PRBs take 95.11 / 94.11 / 94.11 cycles per PRB at COMB_LANES 1 / 2 / 4, and seven one-PRB users and a 16-PRB user 94.13 / 93.30 / 93.30, against 72 (make lanes on this design with the two cases mix_1_1_1_16 and mix_1x7_16 and their bench run added, in a commit that was not kept in the repository; with the PRB ring of a branch that is not in this repository the cases gave 95.11 / 93.74 / 92.42 and 90.22 / 87.61 / 86.09). Found by the review of the PRB ring (RV-14): four contexts free in report order, so a 16-PRB user starts only after the report four users ahead, and ingest then takes 33 cycles per PRB and symbol because it waits at each PRB's last pilot for the smoother, so the user's PRB 0 reaches the solver 612 cycles after its start
- `cells_estimate`: 147,590 cells at COMB_LANES 1 (run 024, ac6386c) and 151,079 with the changes after the freeze (runs 034 and 035; 151,068 in run 038 and 151,056 in run 039), against the requirements' estimate of about 50,000; the specification corrects it to about 150,000, mostly the solver's arithmetic
- `mutant_survivors`: the zero-flag mutant of lane 0's solver normalization unit, from an earlier draw, passes all twelve bench runs and 4,000 solver unit PRBs with either the flag register or its output stuck at 1. make prove-zero-flag (51cdfdc, 300 s per part) proves the unit's behaviour with the flag stuck, the column bounds, both forms for an all-zero channel vector and lane steps 1 to 11 of the register form for a nonzero one (8 to 100 s each), and lane step 13 was proved with a longer limit (5,067 s, on 8d8a472), but lane steps 12, 14 and 15, the output form and the residual conditions W and Y stopped undecided (up to 10,824 s a part, and lane step 12 again after 21,000 s on 35c6295), so both forms stay argued equivalent, not proved
- `insertion_delay`: 470.6 ps at SS and 380.5 ps at TT, routed, against 350 ps, met at FF with 333.9 ps (run 053, 35c6295, the views' extraction; run 046, release 1.2: 490.2 / 387.2 / 334.0 ps; run 050: 523.6 / 405.5 / 360.6 ps); the latest pin at every corner is a combiner entry register at the end of a 48.9 um leaf wire, and the tree pads every branch to the latest balance middle of the tree stage (468.3 ps at SS on estimated parasitics); the specification derives a lower bound of 308.5 ps at SS on this outline with the trunk on M7, and 352.6 ps on the M5 resistance of the estimates (Clock tree); every tree so far has missed the limit at SS and TT
- `pucch_demod:clocks:slew/func/TT`: run 053 (62416d0): 45 of 20,671 register clock pins over the 60 ps clock-pin slew limit at TT, worst 83.1 ps at u_combiner.g_entry[3].entry[7]; all are on seven leaves of the combiner's entry branches with 16 to 22 registers over 43 to 53 um of half-perimeter, which the flow splits only from 20 registers and 55 um
- `pucch_demod:clocks:slew/shift/TT`: the same pins as clocks:slew/func/TT, in shift mode

## Open items

- **Clock-pin slew at TT.** In run 053, 45 register clock pins on seven leaves of the combiner's entry branches
  exceed 60 ps at TT (83.1 ps at worst). The leaves hold 16 to 22 registers over 43 to 53 um of half-perimeter,
  below the 20 registers and 55 um from which the tree stage splits a leaf. The next layout must split them.
- **Setup margin on the idle chain.** The configuration shadow's load enables are reached from the context flags
  through the NOR of `core_idle` and a chain of 16 buffers. Run 039 met that path by 1.0 ps, run 040 missed it by
  18.5 ps and run 043 by 2.1 ps, and run 045 meets it by 1.7 ps only with faster capture registers. Loading the
  shadow from thirteen copies of the busy flag a cycle behind `core_idle` gave the path +598.8 ps at placement
  repair in run 042, but that run's placement repair ended at -55.9 ps on data paths elsewhere
  (runs/042-late-copies.rst). The commit of run 042 is not in this repository. In run 050's sign-off the worst
  configuration-shadow endpoint reached from the context flags, `cfg_res_gain[457]` from
  `u_user_ctrl.ctx_valid[3]`, had +79.0 ps at SS in func mode.
- **Insertion delay** misses 350 ps at SS and TT in run 053 (470.6 and 380.5 ps) and meets it at FF (333.9 ps),
  routed. The tree stage pads every branch to the latest balance middle (468.3 ps at SS on the estimates), and the
  latest pin at every corner is a combiner entry register at the end of a leaf whose buffer stands 48.9 um away.
  The specification gives the latency of run 024's latest register stage by stage and a lower bound of 308.5 ps at
  SS on this outline with the trunk on M7, and 352.6 ps on the M5 resistance that the flow's estimates use (Clock
  tree). Clock pins a quarter of the way along the south edge would lower the bound to 290.1 ps; they have not been
  tried.
- **PRB rate of one-PRB users and of mixed sizes.** Back-to-back one-PRB, two-symbol users take about 89 cycles
  each, because each holds its RE buffer slot for about 176 cycles against the 144 that two slots give. Repeating
  users of 1, 1, 1 and 16 PRBs take about 95 cycles per PRB, because four contexts free in report order and ingest
  waits for the smoother at each PRB. The mixed workload meets 72. A design with the PRB ring of each RE buffer
  slot, nine user contexts and four LLR areas taken in user order was built on branches that did not land and are
  not in this repository, so it must be written again from its records. On it `make lanes` gave 65.00 cycles per PRB for one-PRB users, 68.32 for 1, 1, 1, 16, 67.74 for seven 1s and a 16, 68.71
  for 16, 1 and 69.54 for the workload at one lane, and `make ci-function` passed (28 of 30 and 18 of 20
  mutants). Run 044 took it, with the late busy copies, to placement repair, which ended at -94.7 ps at SS on `report_out`'s running SINR
  sums, whose addition and saturation fill more than a cycle (runs/044-nine-contexts-placement.rst). With the
  sums added in two halves, run 047's placement repair ended at -2.6 ps and -20.1 ps at SS, against
  run 046's -5.4 ps and -13.8 ps (runs/047-report-split-placement.rst). No later stage ran on that design.
- **Size.** The requirements' estimate of about 50,000 cells stays listed as a miss; the specification gives the
  corrected estimate and its cause.
- **Zero-flag mutant.** `make prove-zero-flag` proves the normalization unit, the column bounds and both
  stuck-at-1 forms for an all-zero channel vector. For a nonzero one it proves the register form up to the
  aligned SINR terms and the weight frame exponent (lane steps 1 to 11), and lane step 13 with a longer limit
  (5,067 s). Steps 12, 14 and 15, the output form and the two residual conditions stay undecided, after up to
  10,824 s a part.
- **Run time.** Run 053 went from an empty build to the views in 4 h 25 min, of which about 26 minutes were a
  first tree stage that was discarded once its cause had been read. The longest stages were placement repair
  (100.3 minutes), the ECO route (41.0 minutes, three attempts) and detailed routing (31.0 minutes). Run 045's
  sign-off alone took 96 minutes, so a build from empty with its sign-off takes about 5 h 35 min against the five
  hours of the closure (miss). Within placement repair the pass over all violating endpoints takes about three
  quarters of the stage (73.7 of 104.5 minutes in a probe at two threads), and a pass on the worst endpoint alone
  left -240.5 ps where the full stage reaches -5.4 ps (runs/041-busy-copies.rst).
- **ECO route.** In runs 034, 035, 036 and 039 the route of the changed nets stopped on a pin without an access
  point (DRT-1231), and the ECO routed every net again. In run 038 it finished (22.8 minutes). Since d0c5115
  the stage routes the changed nets again with the wires of the stopping pin's cell destroyed (up to three
  pins) before it falls back to the full route, which keeps the clock wires. In run 040 the first attempt
  stopped on run 039's pin and the second routed clean, 26.7 minutes in all. In run 053 the first two attempts
  stopped on the scan pins of two registers that the ECO had not touched, and the third routed clean, 41.0 minutes
  in all. Why such a pin loses its access point is not known.

## Hand-off views

`make views` builds, from the final database of the flow, into `build/views`: the routed GDS (the SRAMs are empty
cells of their names, since the kit ships no SRAM layout), the scan-inserted netlist and its chain file, the
abstract LEF of the L with its pins and a picture of it, the SPEF, the SDC of each mode at the block's boundary,
Liberty models of the functional mode at SS and FF, and the clock latency report at every flop and SRAM clock pin
at SS, FF and TT, with a manifest. `views/` holds run 039's abstract (`pucch_demod.lef`), which runs 043, 045, 050 and 053 rebuilt unchanged, and run
053's models (`pucch_demod_slow.lib`, `pucch_demod_fast.lib`), and sign-off compares them with the ones just
built.
doc/integration.rst gives the integration notes.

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
| `views/` | The abstract and Liberty models of the release run (generated by `flow/views.tcl`) |

## Tools and use

The project needs the tools installed on this machine: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is
rebuilt by `make`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: installs pytest, then runs `make ci` |
| `make ci` | Model tests, case check, unit benches, bench with coverage and mutants, and the flow to placement with its checks |
| `make repair` | Synthesis, floorplan, power grid, taps, scan swap, placement with chain stitching, and timing repair |
| `make cts` | Clock trees, scan chains reordered along the leaves, then setup and hold repair at both corners |
| `make groute droute eco finish gds views` | Routing, ECO repair on the routed database and its routing in a second session, a threshold-voltage swap on the final wires (with slower flavours of the clock leaf buffers whose registers capture a failing path, where hold in both modes, the leaf's slew and the skew limit allow, and the fastest flavour of those capture registers where hold in both modes allows), fill, GDS and the hand-off views in `build/views` with their read-back checks and manifest (see `doc/integration.rst`) |
| `make picture`, `make gds-picture` | Cells coloured by unit on a stage database (`PICTURE_DB`), and the routed GDS |
| `make signoff` | The flow to GDS, then `signoff run` in full with the views and the own checks beside it (`make signoff-checks`), their logs in `build/flow/own_checks`; `SIGNOFF_FLAGS=--record` records runs/signoff.csv |
| `make unit`, `make solver-latency` | Unit benches; the solver's latency against 72 cycles |
| `make scan-shift`, `make reset-four-state` | Shift through every chain; control outputs known after reset |
| `make clock-report`, `make cell-shares` | Clock latency at every flop and macro clock pin; hold-buffer and SLVT shares |
| `make lanes` | Rates of the workload and of back-to-back one-PRB users at COMB_LANES 1, 2 and 4 |
| `make prove-zero-flag` | Formal check of the zero-flag mutant of the solver normalization, in parts (fails as committed, with parts undecided) |

A stage runs again only when the content of its inputs changed, including its part of `flow/settings.tcl`. The
continuous integration run (`bash .ci/run` from a fresh clone with an empty HOME and only the system's directories
on the PATH) took 1,063 s on commit ac6d9f7 and passed, within its 20-minute aim. On the landings of 73cff8e and
4b882ea it passed in 1,690 s and 1,260 s, over that aim; the load on the machine during those runs is not known. On the landing of ccd49f4 it passed in 917 s.
