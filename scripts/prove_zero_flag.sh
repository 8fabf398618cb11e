#!/bin/bash
# ==============================================================================
# prove_zero_flag.sh : zero-flag mutant of lane 0, compositional proof
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

usage="usage: $0 CHECK [--seconds LIMIT]"
if [ $# -lt 1 ]; then
  echo "$usage" >&2
  exit 2
fi
check=$1
shift
seconds=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --seconds) seconds=$2; shift 2 ;;
    *)         echo "$usage" >&2; exit 2 ;;
  esac
done

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

lane_sources="rtl/clock_gate.sv rtl/solver_norm.sv rtl/solver_multiply.sv rtl/solver_lane.sv"
solver_sources="rtl/clock_gate.sv rtl/solver_rsqrt_table.sv rtl/solver_rsqrt.sv rtl/solver_norm.sv
                rtl/solver_multiply.sv rtl/solver_column.sv rtl/solver_lane.sv rtl/solver.sv"
register_high="connect -unset u_mutant.u_norm.nonzero_q; connect -set u_mutant.u_norm.nonzero_q 1'1"
output_high="connect -unset u_mutant.u_norm.nonzero; connect -set u_mutant.u_norm.nonzero 1'1"
register_low="connect -unset u_mutant.u_norm.nonzero_q; connect -set u_mutant.u_norm.nonzero_q 1'0"

# The lane steps are 1 to 15 (tb/formal/zero_flag_lane.sv). iprove sweeps
# equivalent nodes before its SAT calls and decides steps 1 to 10. From step
# 11 on, one SAT call (dsat) decides where the sweep stalls.
engine=iprove
frames=68
gated=1
params=""
case "$check" in
  norm-register)
    top=zero_flag_norm; sources="rtl/solver_norm.sv"; params="-G RegisterForm=1"
    change=${register_high//u_norm./}; engine=pdr; gated=0 ;;
  norm-output)
    top=zero_flag_norm; sources="rtl/solver_norm.sv"; params="-G RegisterForm=0"
    change=${output_high//u_norm./}; engine=pdr; gated=0 ;;
  norm-low)
    top=zero_flag_norm; sources="rtl/solver_norm.sv"; params="-G RegisterForm=1"
    change=${register_low//u_norm./}; engine=pdr; gated=0 ;;
  column)
    top=zero_flag_column; sources="$solver_sources"; change=""; frames=54 ;;
  lane-zero-register)
    top=zero_flag_lane; sources=$lane_sources; params="-G Channel=1 -G Target=0"; change=$register_high ;;
  lane-zero-output)
    top=zero_flag_lane; sources=$lane_sources; params="-G Channel=1 -G Target=0"; change=$output_high ;;
  lane-register-[1-9] | lane-register-1[0-5])
    step=${check#lane-register-}
    top=zero_flag_lane; sources=$lane_sources; params="-G Channel=2 -G Target=$step"; change=$register_high
    if [ "$step" -ge 11 ]; then
      engine=dsat
    fi ;;
  lane-output)
    top=zero_flag_lane; sources=$lane_sources; params="-G Channel=2 -G Target=0"; change=$output_high
    engine=dsat ;;
  lane-none)
    top=zero_flag_lane; sources=$lane_sources; params="-G Channel=0 -G Target=0"; change="" ;;
  lane-low)
    top=zero_flag_lane; sources=$lane_sources; params="-G Channel=2 -G Target=1"; change=$register_low ;;
  residual-weight)
    top=zero_flag_residual; sources="$solver_sources"; params="-G Condition=1"; change="" ;;
  residual-last)
    top=zero_flag_residual; sources="$solver_sources"; params="-G Condition=2"; change="" ;;
  *)
    echo "zero flag ($check): FAIL (unknown check)"
    exit 2 ;;
esac

for tool in yosys yosys-abc python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "zero flag ($check): FAIL ($tool not found)"
    exit 1
  fi
done

work=build/formal/zero_flag/$check
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist, mutated
# ------------------------------------------------------------------------------

cat > "$work/netlist.ys" << EOF
read_verilog -lib -sv sim/ICGx1_ASAP7_75t_R.v
read_slang --top $top $params $(echo $sources) tb/formal/$top.sv
hierarchy -top $top
chformal -remove t:\$check a:src=rtl/* %i
$change
proc
memory -nomap
memory_map
opt_clean
write_rtlil $work/gated.il
EOF
if ! yosys -q -l "$work/netlist.log" -s "$work/netlist.ys" > /dev/null 2>&1; then
  echo "zero flag ($check): FAIL (netlist, see $work/netlist.log)"
  exit 1
fi
if [ $gated -eq 0 ]; then
  cp "$work/gated.il" "$work/ungated.il"
elif ! python3 scripts/ungate_clocks.py "$work/gated.il" "$work/ungated.il" > "$work/ungate.log" 2>&1; then
  echo "zero flag ($check): FAIL ($(tail -n 1 "$work/ungate.log"))"
  exit 1
fi

# AIGER with the formal lowering that SymbiYosys applies
cat > "$work/aiger.ys" << EOF
read_rtlil $work/ungated.il
prep -top $top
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
  echo "zero flag ($check): FAIL (AIGER, see $work/aiger.log)"
  exit 1
fi

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# The normalization unit is proved for every cycle (pdr). The others unroll
# one PRB: reset in frame 0, the start in frame 1, the outputs in frame 65.
# Unrolling takes the schedule as constants, so the two lane copies share
# every node that the mutation does not reach.
if [ "$engine" = pdr ]; then
  commands="fold
pdr"
else
  commands="fold
frames -F $frames -i
strash
orpos
dc2
print_stats
$engine"
fi
printf 'read %s\n%s\n' "$work/miter.aig" "$commands" > "$work/prove.abc"

start_time=$(date +%s)
timeout "$seconds" yosys-abc -f "$work/prove.abc" > "$work/prove.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start_time ))
if [ $status -eq 124 ]; then
  echo "zero flag ($check): FAIL (undecided after $seconds s)"
  exit 1
fi
if grep -q -e '^UNSATISFIABLE' -e '^Property proved' "$work/prove.log"; then
  echo "zero flag ($check): PASS (proved in $elapsed s)"
  exit 0
fi
if grep -q -e '^SATISFIABLE' -e 'was asserted in frame' "$work/prove.log"; then
  echo "zero flag ($check): FAIL (counterexample, see $work/prove.log)"
  exit 1
fi
echo "zero flag ($check): FAIL (undecided, see $work/prove.log)"
exit 1
