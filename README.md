# Cassiopeia-Pucch (`pucch_demod`)

`pucch_demod` is a four-antenna 5G PUCCH format 2 coherent demodulator for a base-station distributed-unit
accelerator. It regenerates the DMRS pilots, estimates and smooths the channel, accumulates the residual
covariance of each PRB, factors it by Cholesky to form MRC or IRC weights, and returns 8-bit QPSK LLRs and a
report per user. It is one flat ASAP7 block of about 150,000 cells with 16 SRAMs, clocked at 983.04 MHz, in an
L-shaped outline.

![Run 024's final database, cells coloured by unit](runs/024-units.png)

**Status: not signed off.** The last `make signoff` from an empty build, run 024 of commit ac6386c, ended in
SIGNOFF FAIL with 23 checks passed, among them DRC, LVS, routing, equivalence, gate-level simulation, crossings
and IR drop. Since then the RTL has three more changes after the freeze, each with its reason in the
specification (Floorplan): registers at every stream port (2945735), the IRC normalization by the summed
residual gain of each pilot's taps row (d4ecd33, b9ef4ae, 1bf8946), and copies of the solver column's exponent
shift (5da49b6). The clock tree has a driver per trunk, a head buffer per tile with clock gates and fewer delay
buffers (29b7002, 9c19ce5, 4febc25), the scan chains follow its leaves (b4ff922), and the ECO estimates the nets
it changes and routes only those (8a65449, 6652a2a). The changed specification was reviewed again
(doc/design_review.rst, RV-7 to RV-11 and FP-1 to FP-7). The new RTL has been taken to global route (run 031),
and the new ECO to sign-off timing on run 024's database (run 029); neither is signed off. No release has been
made: release 1.0 waits for a `make signoff` of one commit.

## Targets

The table compares each target of the specification with the latest measurement and names the run. Figures from
placement, clock-tree or global-route databases use estimated parasitics, and every figure rests on typical-only
SRAM views, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained PRB rate (bench `workload`) | <= 72 cycles per PRB | 71.94 at COMB_LANES = 1; 71.81 and 71.74 at 2 and 4 lanes | `make ci-function` and `make lanes`, 1bf8946 |
| Rate of back-to-back one-PRB users | <= 72 cycles per PRB | 88.98 at 1, 2 and 4 lanes (miss) | `make lanes`, run `one_prb`, 1bf8946 |
| Solver latency, covariance read to weights | <= 72 cycles | 63 (fixed) | `make solver-latency`, 1bf8946 |
| Size | about 50,000 cells (corrected to about 150,000); sign-off allows 300,000 | 151,210 cells, 20,643 flops | synthesis of run 031 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | -57.4 ps, routed, in sign-off (run 024); -46.6 ps after the new ECO on run 024's database (run 029); -37.0 ps at global route with the tree of 4febc25 (run 030); -47.8 ps at global route on the new RTL (run 031) | runs 024, 029, 030, 031 |
| Hold at SS and FF, 8 ps | >= 0 | -0.1 ps in shift mode at FF (run 024); met in both modes after the new ECO (run 029) | runs 024, 029 |
| Clock skew over clk_core flops and SRAM clock pins | <= 80 ps | 99.2 / 80.5 / 84.0 ps at SS / FF / TT, routed (run 024); 65.3 / 37.8 / 31.9 ps at global route (run 031) | `make clock-report` |
| Skew between clk_core and clk_cfg endpoints | <= 80 ps | 102.9 ps at SS, routed (run 024); 70.8 / 30.3 / 37.1 ps at global route (run 031) | `make clock-report` |
| Insertion delay | <= 350 ps | 555.7 / 387.8 / 442.0 ps at SS / FF / TT, routed (run 024); 493.0 / 329.5 / 380.7 ps at global route with the tree of 4febc25 on run 024's placement (run 030) | `make clock-report` |
| Clock-pin slew at TT | <= 60 ps | 99.3 ps on 159 pins (run 024) | sign-off `clocks`, run 024 |
| Data slew | <= 0.32 ns | 43 pins over, worst 0.341 ns (run 024); 1 pin, 0.331 ns, after the new ECO (run 029) | sign-off `electrical` |
| Hold-buffer share of cell area | <= 10% | 5.22% routed (run 024); 2.21% at global route (run 031) | `make cell-shares` |
| SLVT share of cells | <= 32% | 7.16% routed (run 024); 8.11% at global route (run 031) | `make cell-shares` |
| Outline | frozen 280.26 um box less its northeast quarter | 279.72 um in run 024; 280.26 um from 8ed4560 (run 031) | `make check-final`, sign-off `goals` |
| Scan chains | 7 on clk_core, 1 on clk_cfg, south edge | every chain shifts (SCAN PASS, run 024); chains ordered along the tree's leaves since b4ff922 | `make scan-shift` |
| Control outputs known after reset (four-state) | all known | 10 of 10 known from cycle 2 | `make reset-four-state`, ad68839 |
| Line and branch coverage | >= 90% | 99.79% of lines, 97.11% of branches | `make ci-function`, 1bf8946 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20; the four survivors are argued in doc/verification.rst | `make ci-function`, 1bf8946 |
| Routing on M1 to M7, DRC, LVS | clean | 0 violations after detailed routing and after the ECO route; DRC and LVS pass | run 024; the ECO route of run 029 also 0 |
| Static IR drop | <= 3% per rail | 1.63% on VDD and 1.28% on VSS | sign-off `ir`, run 024 |

## Open items

The open sign-off checks and the misses of the project's own checks are in `signoff/pending`, with their figures.

- **Setup** misses at SS on every database so far. The worst paths of run 024 (`re_tvalid` through the ECO's hold
  buffers) and of run 031 (RES_GAIN selection and addition in one cycle) have RTL or flow fixes that have not yet
  run through a full flow.
- **Insertion delay** misses 350 ps at SS and TT. The specification gives the latency of run 024's latest register
  stage by stage and a lower bound of 308.5 ps at SS on this outline with the trunk on M7, and 352.6 ps on the M5
  resistance that the flow's estimates use (Clock tree). Clock pins a quarter of the way along the south edge
  would lower the bound to 290.1 ps; they have not been tried.
- **Rate of one-PRB users.** Back-to-back one-PRB, two-symbol users take about 89 cycles each, because each holds
  its RE buffer slot for about 176 cycles against the 144 that two slots give. The mixed workload meets 72.
- **Clock-pin slew** at TT and **data slew** have fixes (smaller leaves, the ECO's slew margin) not yet signed off.
- **Size.** The requirements' estimate of about 50,000 cells stays listed as a miss; the specification gives the
  corrected estimate and its cause.
- **Zero-flag mutant.** `make prove-zero-flag` proves the normalization unit, the column bounds and both
  stuck-at-1 forms for an all-zero channel vector. For a nonzero one it proves the register form only up to the
  aligned SINR terms and the weight frame exponent, and leaves the outputs, the output form and two residual
  conditions undecided.
- **Run time.** Run 024 took 7 h 15 min beside other runs. Placement repair is most of the flow's time, and three
  ways to shorten it gave nothing (runs 029 and 031); the ECO route of the changed nets took 43 minutes where the
  full route took 94 at the same thread count (runs 026 and 029).
- **`record`** fails until a full run is recorded in runs/signoff.csv (`make signoff SIGNOFF_FLAGS=--record`).

## Hand-off views

`make views` builds, from the final database of the flow, into `build/views`: the routed GDS (the SRAMs are empty
cells of their names, since the kit ships no SRAM layout), the scan-inserted netlist and its chain file, the
abstract LEF of the L with its pins and a picture of it, the SPEF, the SDC of each mode at the block's boundary,
Liberty models of the functional mode at SS and FF, and the clock latency report at every flop and SRAM clock pin
at SS, FF and TT, with a manifest. doc/integration.rst gives the integration notes, with figures from run 024.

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
| `make groute droute eco finish gds views` | Routing, ECO repair on the routed database and its routing in a second session, fill, GDS and the hand-off views in `build/views` with their read-back checks and manifest (see `doc/integration.rst`) |
| `make picture`, `make gds-picture` | Cells coloured by unit on a stage database (`PICTURE_DB`), and the routed GDS |
| `make signoff` | The flow to GDS, then `signoff run` in full with the views and the own checks beside it (`make signoff-checks`), their logs in `build/flow/own_checks`; `SIGNOFF_FLAGS=--record` records runs/signoff.csv |
| `make unit`, `make solver-latency` | Unit benches; the solver's latency against 72 cycles |
| `make scan-shift`, `make reset-four-state` | Shift through every chain; control outputs known after reset |
| `make clock-report`, `make cell-shares` | Clock latency at every flop and macro clock pin; hold-buffer and SLVT shares |
| `make lanes` | Rates of the workload and of back-to-back one-PRB users at COMB_LANES 1, 2 and 4 |
| `make prove-zero-flag` | Formal check of the zero-flag mutant of the solver normalization, in parts (fails as committed, with parts undecided) |

A stage runs again only when the content of its inputs changed, including its part of `flow/settings.tcl`. The
continuous integration run (`bash .ci/run` from a fresh clone with an empty HOME and only the system's directories
on the PATH) took 1,094 s on commit d376a5e, within its 20-minute aim; the flow to placement is 543 s of it.