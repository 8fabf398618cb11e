#!/bin/bash
# ==============================================================================
# lane_rates.sh : PRB rates at one, two and four combiner lanes
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

limit=72
period_ns=1.01725
status=0

# workload: the mixed stream of the sign-off run. one_prb: 48 back-to-back
# one-PRB, two-symbol users, measured between their last LLR words.
tests="workload one_prb"

printf "%-6s %-9s %-15s %s\n" "Lanes" "Run" "cycles_per_prb" "Result"
printf "%-6s %-9s %-15s %s\n" "-----" "--------" "--------------" "------"

for lanes in 1 2 4; do
  dir=build/bench/lanes_$lanes
  mkdir -p "$dir"

  # The sign-off bench sets no parameter, so a build copy passes COMB_LANES down from its top
  sed -e 's/^module pucch_demod_tb;$/module pucch_demod_tb #(parameter int COMB_LANES = 2);/' \
      -e 's/^  pucch_demod dut ($/  pucch_demod #(.COMB_LANES(COMB_LANES)) dut (/' \
      tb/pucch_demod_tb.sv > "$dir/pucch_demod_tb.sv"
  if ! grep -q "COMB_LANES(COMB_LANES)" "$dir/pucch_demod_tb.sv"; then
    printf "%-6s %-9s %-15s %s\n" "$lanes" "-" "-" "FAIL (bench copy without the parameter)"
    status=1
    continue
  fi

  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module pucch_demod_tb -GCOMB_LANES=$lanes -Irtl \
       --Mdir "$dir/obj" -o sim rtl/*.sv sim/*.v "$dir/pucch_demod_tb.sv" > "$dir/build.log" 2>&1; then
    printf "%-6s %-9s %-15s %s\n" "$lanes" "-" "-" "FAIL (build, see $dir/build.log)"
    status=1
    continue
  fi

  for test in $tests; do
    log=$dir/$test.log
    "$dir/obj/sim" +test=$test +period_ns=$period_ns > "$log" 2>&1
    figure=$(awk '$1 == "FIGURE" && $2 == "cycles_per_prb" {print $3}' "$log" | tail -n 1)
    verdict=$(grep -v '^- ' "$log" | tail -n 1)

    # The bench fails a run above the limit too, so only its other errors count as a failed run
    errors=$(grep -E '^BENCH FAIL' "$log" | grep -c -v -e 'cycles per PRB exceeds' -e 'errors in test')

    if [ -z "$figure" ]; then
      result="FAIL (no figure, see $log)"
    elif [ "$errors" -gt 0 ] || [[ "$verdict" != "BENCH PASS" && "$verdict" != "BENCH FAIL: 1 errors in test"* ]]; then
      result="FAIL (run, see $log)"
    elif awk -v f="$figure" -v l="$limit" 'BEGIN {exit !(f > l)}'; then
      result="FAIL (above $limit)"
    else
      result="pass"
    fi
    [ "$result" = pass ] || status=1
    printf "%-6s %-9s %-15s %s\n" "$lanes" "$test" "${figure:--}" "$result"
  done
done

exit $status
