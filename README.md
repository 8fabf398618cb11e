# Cassiopeia-Pucch (`pucch_demod`)

`pucch_demod` is a four-antenna 5G PUCCH format 2 coherent demodulator for a base-station distributed-unit
accelerator. It regenerates the DMRS pilots, estimates and smooths the channel, accumulates the residual
covariance of each PRB, factors it by Cholesky to form MRC or IRC weights, and returns 8-bit QPSK LLRs and a
report per user. It is one flat ASAP7 block of about 150,000 cells with 16 SRAMs, clocked at 983.04 MHz, in an
L-shaped outline.

![Run 034's final database, cells coloured by unit](runs/034-units.png)

**Status: not signed off, and not released.** The last `make signoff` from an empty build, run 034 of commit
b8123ab, ended in SIGNOFF FAIL with 18 checks passed. It routed the design with no DRC violation and passed LVS,
DRC, the power grid, the crossings and clock-pin slew. Sign-off
setup at SS is -25.4 ps on 98 endpoints (run 024: -57.4 ps on 405), hold is met in both modes, and the skew
within and between the clocks is met at every corner. But its final netlist differs from the RTL in 33
registers, so equivalence and gate-level simulation fail, and IR drop could not be measured. The cause was the
scan restitch of the tree stage, which moved a flop's functional loads to another flop (runs/034-full-run.rst);
commit 7b4366b fixes it and checks every flop's loads after the restitch, and it has not yet run through a full
flow. Release 1.0 therefore waits for the next full run.

## Targets

The table compares each target of the specification with the latest measurement and names the run. Figures from
placement, clock-tree or global-route databases use estimated parasitics, and every figure rests on typical-only
SRAM views, so they are estimates. Run 034 is `make signoff` of b8123ab; its netlist is not equivalent to the RTL
(see Status), and its timing and clock figures are those of that netlist.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained PRB rate (bench `workload`) | <= 72 cycles per PRB | 71.94 at COMB_LANES = 1; 71.81 and 71.74 at 2 and 4 lanes | `make ci-function`, 9ba2b4c, and `make lanes`, 073ac6f |
| Rate of back-to-back one-PRB users | <= 72 cycles per PRB | 88.98 at 1, 2 and 4 lanes (miss) | `make lanes`, 073ac6f |
| Rate of mixed user sizes (1, 1, 1, 16 PRBs repeating) | <= 72 cycles per PRB | 95.11 / 94.11 / 94.11 at 1 / 2 / 4 lanes (miss) | `make lanes`, 073ac6f (cases not yet on main) |
| Solver latency, covariance read to weights | <= 72 cycles | 63 (fixed) | `make solver-latency`, 1bf8946 |
| Size | about 50,000 cells (corrected to about 150,000); sign-off allows 300,000 | 151,079 cells after synthesis, 168,679 routed | run 034 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | -25.4 ps on 98 of 42,851 endpoints, TNS -641.9 ps, in sign-off (miss) | sign-off `slack`, run 034 |
| Hold at SS and FF, 8 ps | >= 0 | met in both modes | sign-off `slack`, run 034 |
| Clock skew over clk_core flops and SRAM clock pins | <= 80 ps | 44.6 / 60.3 / 48.9 ps at SS / FF / TT, routed | `make clock-report`, run 034 |
| Skew between clk_core and clk_cfg endpoints | <= 80 ps | 63.1 / 41.4 / 44.6 ps at SS / FF / TT, routed | `make clock-report`, run 034 |
| Insertion delay | <= 350 ps | 476.7 / 333.6 / 374.6 ps at SS / FF / TT, routed (miss at SS and TT) | `make clock-report`, run 034 |
| Clock-pin slew at TT | <= 60 ps | 47.7 ps, met | sign-off `clocks`, run 034 |
| Data slew | <= 0.32 ns | 3 pins over, worst 0.3201 ns (miss) | sign-off `electrical`, run 034 |
| Hold-buffer share of cell area | <= 10% | 1.78% | `make cell-shares`, run 034 |
| SLVT share of cells | <= 32% | 6.44% | `make cell-shares`, run 034 |
| Outline | frozen 280.26 um box less its northeast quarter | 280.26 um, die area 78,545.7 um2, met | sign-off `goals`, run 034 |
| Scan chains | 7 on clk_core, 1 on clk_cfg, south edge | every chain shifts (SCAN PASS, 8 chains, 2,944 shift cycles) | `make scan-shift`, run 034 |
| Control outputs known after reset (four-state) | all known | 10 of 10 known from cycle 2 (RESET PASS) | `make reset-four-state`, run 034 |
| Line and branch coverage | >= 90% | 99.79% of lines, 97.12% of branches | sign-off `coverage`, run 034 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20; the four survivors are argued in doc/verification.rst | sign-off `mutants`, run 034 |
| Equivalence of the final netlist to the RTL | equal | 33 of 20,661 registers differ (miss; fixed in 7b4366b, not yet run) | sign-off `equiv`, `rtl`, `gatesim`, run 034 |
| Routing on M1 to M7, DRC, LVS | clean | 0 violations after detailed routing and after the ECO route; DRC and LVS pass | run 034 |
| Static IR drop | <= 3% per rail | not measured in run 034 (the activity run fails on its netlist); 1.63% on VDD and 1.28% on VSS in run 024 | sign-off `ir`, runs 034 and 024 |

## Open items

The open sign-off checks and the misses of the project's own checks are in `signoff/pending`, with their figures.

- **Equivalence.** Run 034's final netlist is not the design, because the scan restitch moved the loads of
  `cfg_llr_scale[87]` to chain 4's new last flop. The fix (7b4366b) stops the restitch at shared nets and checks
  every flop's loads; it has not yet run through a full flow.
- **Setup** misses at SS by 25.4 ps on 98 endpoints in run 034, the worst in solver lane 0's back substitution.
  The ECO on the flow's own extraction had reached -2.9 ps. The data slew misses by 0.1 ps on 3 pins.
- **Insertion delay** misses 350 ps at SS and TT (476.7 and 374.6 ps in run 034). The specification gives the
  latency of run 024's latest register stage by stage and a lower bound of 308.5 ps at SS on this outline with
  the trunk on M7, and 352.6 ps on the M5 resistance that the flow's estimates use (Clock tree). Clock pins a
  quarter of the way along the south edge would lower the bound to 290.1 ps; they have not been tried.
- **PRB rate of one-PRB users and of mixed sizes.** Back-to-back one-PRB, two-symbol users take about 89 cycles
  each, because each holds its RE buffer slot for about 176 cycles against the 144 that two slots give. Repeating
  users of 1, 1, 1 and 16 PRBs take about 95 cycles per PRB, because four contexts free in report order and ingest
  waits for the smoother at each PRB. The mixed workload meets 72. The PRB ring on branch `next` brings one-PRB
  users to 66.91 cycles; it has had its review (RV-12 to RV-14) but not its coverage, mutant and flow runs.
- **Size.** The requirements' estimate of about 50,000 cells stays listed as a miss; the specification gives the
  corrected estimate and its cause.
- **Zero-flag mutant.** `make prove-zero-flag` proves the normalization unit, the column bounds and both
  stuck-at-1 forms for an all-zero channel vector. For a nonzero one it proves the register form only up to the
  aligned SINR terms and the weight frame exponent, and leaves the outputs, the output form and two residual
  conditions undecided.
- **Run time.** Run 034 wrote its GDS 3 h 50 min after make started and make ended 4 h 57 min after it started, the sign-off run taking 66 minutes,
  with placement repair at 86.5 minutes and an ECO route of every net (50.5 minutes) after the route of the
  changed nets failed on a pin without an access point. Its first stages shared the machine.

## Hand-off views

`make views` builds, from the final database of the flow, into `build/views`: the routed GDS (the SRAMs are empty
cells of their names, since the kit ships no SRAM layout), the scan-inserted netlist and its chain file, the
abstract LEF of the L with its pins and a picture of it, the SPEF, the SDC of each mode at the block's boundary,
Liberty models of the functional mode at SS and FF, and the clock latency report at every flop and SRAM clock pin
at SS, FF and TT, with a manifest. doc/integration.rst gives the integration notes. Run 034 built every view, but
none is released, because its netlist is not the design.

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
| `make groute droute eco finish gds views` | Routing, ECO repair on the routed database and its routing in a second session, a threshold-voltage swap on the final wires, fill, GDS and the hand-off views in `build/views` with their read-back checks and manifest (see `doc/integration.rst`) |
| `make picture`, `make gds-picture` | Cells coloured by unit on a stage database (`PICTURE_DB`), and the routed GDS |
| `make signoff` | The flow to GDS, then `signoff run` in full with the views and the own checks beside it (`make signoff-checks`), their logs in `build/flow/own_checks`; `SIGNOFF_FLAGS=--record` records runs/signoff.csv |
| `make unit`, `make solver-latency` | Unit benches; the solver's latency against 72 cycles |
| `make scan-shift`, `make reset-four-state` | Shift through every chain; control outputs known after reset |
| `make clock-report`, `make cell-shares` | Clock latency at every flop and macro clock pin; hold-buffer and SLVT shares |
| `make lanes` | Rates of the workload and of back-to-back one-PRB users at COMB_LANES 1, 2 and 4 |
| `make prove-zero-flag` | Formal check of the zero-flag mutant of the solver normalization, in parts (fails as committed, with parts undecided) |

A stage runs again only when the content of its inputs changed, including its part of `flow/settings.tcl`. The
continuous integration run (`bash .ci/run` from a fresh clone with an empty HOME and only the system's directories
on the PATH) took 786 s on commit 5b1ce9b, within its 20-minute aim.