#!/bin/bash
# ==============================================================================
# solver_latency.sh : solver latency from its unit testbench
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

limit=72
log=
while [ $# -gt 0 ]; do
  case "$1" in
    --limit) limit=$2; shift 2 ;;
    --log)   log=$2; shift 2 ;;
    *)       echo "usage: $0 [--limit CYCLES] [--log FILE]" >&2; exit 2 ;;
  esac
done
if ! [[ "$limit" =~ ^[0-9]+$ ]]; then
  echo "solver latency: FAIL (limit '$limit' is not a cycle count)"
  exit 2
fi

# Bench run
# With --log, an earlier run's log is judged and nothing is run.
if [ -z "$log" ]; then
  log=build/unit/solver/run_1.log
  if ! make --no-print-directory unit-solver; then
    echo "solver latency: FAIL (unit bench failed, see $log)"
    exit 1
  fi
fi
if [ ! -f "$log" ]; then
  echo "solver latency: FAIL (no log $log)"
  exit 1
fi

# Figure and verdict
lines=$(grep -c '^FIGURE solver_latency ' "$log")
latency=$(awk '$1 == "FIGURE" && $2 == "solver_latency" {print $3}' "$log")
verdict=$(grep -v '^- ' "$log" | tail -n 1)

if [ "$lines" -ne 1 ]; then
  echo "solver latency: FAIL ($lines FIGURE solver_latency lines in $log, expected 1)"
  exit 1
fi
if ! [[ "$latency" =~ ^[0-9]+$ ]] || [ "$latency" -eq 0 ]; then
  echo "solver latency: FAIL (unparsed figure '$latency' in $log)"
  exit 1
fi
if [[ "$verdict" != "BENCH PASS"* ]] || grep -q 'BENCH FAIL' "$log"; then
  echo "solver latency: FAIL ($latency cycles, but the bench did not pass, see $log)"
  exit 1
fi
if [ "$latency" -gt "$limit" ]; then
  echo "solver latency: FAIL ($latency cycles, above the limit of $limit)"
  exit 1
fi
echo "solver latency: $latency cycles, limit $limit, pass"
