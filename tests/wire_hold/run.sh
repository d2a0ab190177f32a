#!/usr/bin/env bash
# Wires outside a metal-only change

set -u
cd "$(dirname "$0")/../.."

before=${BEFORE_DEF:-build/spares/results/ihp-sg13g2/cuesta_jta/eco/6_final.def}
after=${AFTER_DEF:-build/metal_eco/results/ihp-sg13g2/cuesta_jta/metal_eco/6_final.def}
change=${CHANGE_NETS:-}
out=${OUT:-build/metal_eco/wire_hold}
limit=${WIRE_HOLD_TIMEOUT:-900}
mkdir -p "$out"
rm -f "$out/wire_hold.result"

# Write the result as the own check runner does, with the summary below it
finish() {
  local status=$1 summary=$2
  if [ "$status" -eq 0 ]; then
    printf 'PASS\n%s\n' "$summary" > "$out/wire_hold.result"
  else
    printf 'FAIL exit %s\n%s\n' "$status" "$summary" > "$out/wire_hold.result"
  fi
  echo "$summary"
  if [ "$status" -eq 0 ]; then
    echo "WIRE HOLD PASS"
  else
    echo "WIRE HOLD FAIL"
  fi
  exit "$status"
}

if [ -z "$change" ]; then
  finish 2 "wire_hold: CHANGE_NETS is not set"
fi

# Compare every net of both files
# The full list goes to the log, and the console shows its first 40 differing nets.
log=$out/wire_hold_nets.log
echo "wire hold: $before against $after, change list $change, time-out $limit s"
timeout "$limit" python3 -u tests/wire_hold/wire_hold.py "$before" "$after" "$change" 2>&1 | tee "$log" \
  | awk '/ (differs|added|removed) / { if (++shown > 40) { if (shown == 41) print "wire_hold: more in the log"; next } } 1'
status=${PIPESTATUS[0]}
if [ $status -eq 124 ]; then
  finish 2 "wire_hold: timed out after $limit s"
fi
summary=$(grep -E '^wire_hold: ([0-9]+ nets compared|ERROR)' "$log" | tail -n 1)
if [ -z "$summary" ]; then
  finish 2 "wire_hold: no summary in $log (exit $status)"
fi
if [ $status -eq 0 ] && ! grep -q '^wire_hold: PASS$' "$log"; then
  status=2
fi
finish $status "$summary"
