#!/bin/bash
# ==============================================================================
# reset_four_state.sh : four-state reset simulation of the netlist
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/synth.v}
work=build/reset_four_state
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_files="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
           asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
ports=10

fail() {
  echo "reset four-state: FAIL ($1)"
  exit 1
}

# Inputs
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
for file in $kit_files; do
  [ -f "$cells/$file" ] || fail "no cell model $cells/$file"
done
mkdir -p "$work"

# Cell models
# The kit has RVT models only, so the L and SL cells are copies with their
# names changed. Its ICGx1 is left out because sim/ holds the project's model.
(cd "$cells" && cat $kit_files) \
  | awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
  > "$work/cells_R.v"
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$work/cells_R.v" > "$work/cells_$vt.v"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" sim/ICGx1_ASAP7_75t_R.v > "$work/ICGx1_ASAP7_75t_$vt.v"
done

# Build and run
start=$(date +%s)
if ! iverilog -o "$work/sim.vvp" -s reset_four_state_tb tb/reset_four_state_tb.v "$netlist" sim/*.v \
     "$work"/ICGx1_ASAP7_75t_*.v "$work"/cells_R.v "$work"/cells_L.v "$work"/cells_SL.v \
     > "$work/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/build.log" | tail -20
  fail "iverilog, see $work/build.log"
fi
vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# Verdict
sed -n '/^Port /,/^RESET /p' "$work/run.log"
lines=$(grep -cE '^[a-z_]+ +(known|unknown) +[0-9-]+ +[0-9]+ +(pass|FAIL)$' "$work/run.log")
[ $code -eq 0 ] || fail "vvp exit status $code, see $work/run.log"
[ "$lines" -eq $ports ] || fail "$lines port lines, expected $ports, see $work/run.log"
grep -q '^RESET FAIL' "$work/run.log" && fail "control outputs unknown, see $work/run.log"
grep -q '^RESET PASS$' "$work/run.log" || fail "no RESET PASS line in $work/run.log"
echo "reset four-state: pass in $seconds s"
