#!/bin/bash
# ==============================================================================
# eco_route.sh : attempts of the ECO route stage
# ==============================================================================

set -u
build=${BUILD_DIR:?BUILD_DIR is not set}
log=$build/9_eco.log
pins=""

# Changed nets first, with the cells of the pins that stopped earlier attempts
rm -f "$build"/9_eco_try*.log
for attempt in 1 2 3 4; do
  echo "9_eco: attempt $attempt, changed nets${pins:+ and the nets of$pins}"
  if ECO_ROUTE_SCOPE=changed ECO_ROUTE_PINS="$pins" "$@" flow/eco_route.tcl > "$log" 2>&1; then
    exit 0
  fi
  cp "$log" "$build/9_eco_try$attempt.log"
  grep -E 'ERROR' "$log" | tail -3
  # Only a stop on a pin without an access point is retried
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ] || [ "$attempt" -eq 4 ]; then
    break
  fi
  case " $pins " in
    *" $pin "*) echo "9_eco: $pin stopped the route again"; break ;;
  esac
  pins="$pins $pin"
done

# Every signal net
echo "9_eco: routing every signal net again, clock nets kept"
ECO_ROUTE_SCOPE=all ECO_ROUTE_PINS="" "$@" flow/eco_route.tcl > "$log" 2>&1 || { tail -25 "$log"; exit 1; }
