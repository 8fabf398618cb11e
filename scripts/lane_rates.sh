#!/bin/bash
# ==============================================================================
# lane_rates.sh : workload PRB rate at one, two and four combiner lanes
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

limit=72
period_ns=1.01725
status=0

printf "%-6s %-15s %s\n" "Lanes" "cycles_per_prb" "Result"
printf "%-6s %-15s %s\n" "-----" "--------------" "------"

for lanes in 1 2 4; do
  dir=build/bench/lanes_$lanes
  mkdir -p "$dir"

  # The sign-off bench sets no parameter, so a build copy passes COMB_LANES down from its top
  sed -e 's/^module pucch_demod_tb;$/module pucch_demod_tb #(parameter int COMB_LANES = 2);/' \
      -e 's/^  pucch_demod dut ($/  pucch_demod #(.COMB_LANES(COMB_LANES)) dut (/' \
      tb/pucch_demod_tb.sv > "$dir/pucch_demod_tb.sv"
  if ! grep -q "COMB_LANES(COMB_LANES)" "$dir/pucch_demod_tb.sv"; then
    printf "%-6s %-15s %s\n" "$lanes" "-" "FAIL (bench copy without the parameter)"
    status=1
    continue
  fi

  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module pucch_demod_tb -GCOMB_LANES=$lanes -Irtl \
       --Mdir "$dir/obj" -o sim rtl/*.sv sim/*.v "$dir/pucch_demod_tb.sv" > "$dir/build.log" 2>&1; then
    printf "%-6s %-15s %s\n" "$lanes" "-" "FAIL (build, see $dir/build.log)"
    status=1
    continue
  fi

  "$dir/obj/sim" +test=workload +period_ns=$period_ns > "$dir/run.log" 2>&1
  figure=$(awk '$1 == "FIGURE" && $2 == "cycles_per_prb" {print $3}' "$dir/run.log" | tail -n 1)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$dir/run.log" | tail -n 1)

  if [ -z "$figure" ]; then
    printf "%-6s %-15s %s\n" "$lanes" "-" "FAIL (no figure, see $dir/run.log)"
    status=1
  elif [ "$verdict" != "BENCH PASS" ]; then
    printf "%-6s %-15s %s\n" "$lanes" "$figure" "FAIL (run, see $dir/run.log)"
    status=1
  elif awk -v f="$figure" -v l="$limit" 'BEGIN {exit !(f > l)}'; then
    printf "%-6s %-15s %s\n" "$lanes" "$figure" "FAIL (above $limit)"
    status=1
  else
    printf "%-6s %-15s %s\n" "$lanes" "$figure" "pass"
  fi
done

exit $status
