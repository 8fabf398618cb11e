# Cassiopeia-Pucch (`pucch_demod`)

`pucch_demod` is a four-antenna 5G PUCCH format 2 coherent demodulator for a base-station distributed-unit
accelerator. It regenerates the DMRS pilots, estimates and smooths the channel, accumulates the residual
covariance of each PRB, factors it by Cholesky to form MRC or IRC weights, and returns 8-bit QPSK LLRs and a
report per user. It is one flat ASAP7 block with 16 SRAMs, clocked at 983.04 MHz, in an L-shaped outline.

![Placed and repaired L outline, run 005](runs/005-registered-selects.png)

**Status: not signed off.** The RTL is complete and passes its bench, coverage and mutant bars. The design is
placed but not yet through clock tree, routing or the full sign-off run, and it misses two targets by far: its
size (177,156 cells against about 50,000) and setup timing at placement (-647.0 ps). The open items are listed
below.

## Targets

The table compares each target of the specification with the latest measurement.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained PRB rate (bench `workload`) | <= 72 cycles per PRB | 71.73 at COMB_LANES = 1 | bench `workload` (Verilator), a4cf213 |
| PRB rate at 2 and 4 lanes (`make lanes`) | <= 72 | 71.59 and 71.52 | `scripts/lane_rates.sh`, c023599 |
| Solver latency, covariance read to weights | <= 72 cycles | 63 (fixed) | solver unit bench, a4cf213 |
| Size | about 50,000 cells; sign-off allows 150,000 | 177,156 | run 005 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | >= 0 | -647.0 ps (placed, ideal clocks) | run 005 |
| Hold at SS and FF, 8 ps | >= 0 | -14.8 ps at FF (before clock tree) | run 005 |
| Utilization at start | 53% | 52.9% | run 005 |
| SLVT share of cells | <= 32% | 2.5% (placed) | run 005 |
| Line and branch coverage | >= 90% | passed | `signoff --only coverage`, fc82a37 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | `signoff --only mutants` on the bench of the queue-depth commit |
| Skew, insertion delay, hold-buffer share, IR drop | 80 ps, 350 ps, 10%, 3% | not measured | no clock tree or routing yet |

## Open items

- **Size.** The block synthesizes to 177,156 cells (run 005). The solver alone is about 94,600 cells and the
  covariance accumulator about 32,000, because each 18-bit multiplier maps to about 2,250 cells in this flow and
  the solver's schedule holds twelve of them with three normalization units. COMB_LANES is at 1, its smallest
  setting, which comes nearest the estimate. No setting comes near 50,000.
- **Setup.** Registering the solver's selects per unit took setup at SS from -1,267.5 ps (run 004) to -647.0 ps
  (run 005). The worst paths are now ripple sums that Yosys builds where a product and an addition merge, in the
  solver lanes' substitution steps; the fix is in the RTL.
- **Mutant survivors.** The draw catches 27 of 30 and 19 of 20, above its bars. Four of its five survivors change no
  output under legal inputs, and one in the solver's normalization is not yet analysed (doc/verification.rst).
- **Later stages.** Scan insertion, clock tree, routing, fill, GDS, extraction, the full sign-off run and the
  project's own scripts for skew, insertion delay, hold-buffer share, scan shift and the four-state reset
  simulation are not written yet (`make cts route finish views` stop with a message).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface, unit interfaces and the design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` holds the generators of the two generated tables |
| `sim/` | Behavioural models of the SRAM macros and the clock-gate cell |
| `model/` | Python reference model (`pucch_model`), its tests and the case generator |
| `tests/cases/` | Bench cases written by `model/gen_cases.py` |
| `tb/` | Top-level testbench; `tb/unit/` holds the unit testbenches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `signoff/` | Sign-off configuration and the locked limits |
| `scripts/` | Floorplan check, lane-rate script and layout picture |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools and use

The project needs the tools installed on this machine kind: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator 5, Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` holds every result and is rebuilt by `make`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: installs pytest, then runs `make ci` |
| `make ci` | Model tests, case check, bench with coverage and mutants, and the flow to placement with its checks |
| `make repair` | Synthesis, floorplan, power grid, taps, placement and timing repair |
| `make lanes` | Workload rate at COMB_LANES 1, 2 and 4 |
| `make picture` | Layout picture of the repaired placement |

The continuous integration run takes longer than its 20-minute aim: synthesis alone takes about 7.4 minutes and
placement about 5 at this size.
