#!/bin/bash
# ==============================================================================
# prove_zero_flag.sh : solver lane 0 against its zero-flag mutant
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

mutant=register
seconds=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --mutant)  mutant=$2; shift 2 ;;
    --seconds) seconds=$2; shift 2 ;;
    *)         echo "usage: $0 [--mutant register|output|none|register-low] [--seconds LIMIT]" >&2; exit 2 ;;
  esac
done

# Mutations, on the flat netlist of the second lane copy. register-low is not
# equivalent and none is the unmutated copy: they show that the check can fail
# and can pass.
case "$mutant" in
  register)     change="connect -unset u_mutant.u_norm.nonzero_q; connect -set u_mutant.u_norm.nonzero_q 1'1" ;;
  output)       change="connect -unset u_mutant.u_norm.nonzero; connect -set u_mutant.u_norm.nonzero 1'1" ;;
  register-low) change="connect -unset u_mutant.u_norm.nonzero_q; connect -set u_mutant.u_norm.nonzero_q 1'0" ;;
  none)         change="" ;;
  *)            echo "zero flag ($mutant): FAIL (unknown mutant)"; exit 2 ;;
esac

for tool in yosys yosys-abc python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "zero flag ($mutant): FAIL ($tool not found)"
    exit 1
  fi
done

work=build/formal/zero_flag/$mutant
rm -rf "$work"
mkdir -p "$work"

# Netlist of the miter, mutated
sources="rtl/clock_gate.sv rtl/solver_rsqrt_table.sv rtl/solver_rsqrt.sv rtl/solver_norm.sv rtl/solver_multiply.sv
         rtl/solver_column.sv rtl/solver_lane.sv rtl/solver.sv tb/formal/zero_flag_miter.sv"
cat > "$work/netlist.ys" << EOF
read_verilog -lib -sv sim/ICGx1_ASAP7_75t_R.v
read_slang --top zero_flag_miter $(echo $sources)
hierarchy -top zero_flag_miter
chformal -remove t:\$check a:src=rtl/* %i
$change
proc
memory -nomap
memory_map
opt_clean
write_rtlil $work/gated.il
EOF
if ! yosys -q -l "$work/netlist.log" -s "$work/netlist.ys" > /dev/null 2>&1; then
  echo "zero flag ($mutant): FAIL (netlist, see $work/netlist.log)"
  exit 1
fi
if ! python3 scripts/ungate_clocks.py "$work/gated.il" "$work/ungated.il" > "$work/ungate.log" 2>&1; then
  echo "zero flag ($mutant): FAIL ($(tail -n 1 "$work/ungate.log"))"
  exit 1
fi

# AIGER with the formal lowering that SymbiYosys applies
cat > "$work/aiger.ys" << EOF
read_rtlil $work/ungated.il
prep -top zero_flag_miter
hierarchy -smtcheck
async2sync
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
flatten
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -map $work/miter.aim $work/miter.aig
EOF
if ! yosys -q -l "$work/aiger.log" -s "$work/aiger.ys" > /dev/null 2>&1; then
  echo "zero flag ($mutant): FAIL (AIGER, see $work/aiger.log)"
  exit 1
fi

# One PRB unrolled: reset in frame 0, the request in frame 1, w_valid in frame
# 65, the outputs compared from frame 66. Unrolling takes the schedule as
# constants, so the two lanes share every node that the mutation does not reach.
frames=68
cat > "$work/prove.abc" << EOF
read $work/miter.aig
fold
frames -F $frames -i
strash
orpos
dc2
print_stats
iprove
EOF
timeout "$seconds" yosys-abc -f "$work/prove.abc" > "$work/prove.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "zero flag ($mutant): FAIL (undecided after $seconds s)"
  exit 1
fi
if grep -q '^UNSATISFIABLE' "$work/prove.log"; then
  echo "zero flag ($mutant): PASS (no output difference in $frames frames, proved)"
  exit 0
fi
if grep -q '^SATISFIABLE' "$work/prove.log"; then
  echo "zero flag ($mutant): FAIL (counterexample, see $work/prove.log)"
  exit 1
fi
echo "zero flag ($mutant): FAIL (undecided, see $work/prove.log)"
exit 1
