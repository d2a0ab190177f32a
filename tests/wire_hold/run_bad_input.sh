#!/usr/bin/env bash
# Wire hold check on damaged wires

set -u
cd "$(dirname "$0")/../.."

after=${AFTER_DEF:-build/metal_eco/results/ihp-sg13g2/cuesta_jta/metal_eco/6_final.def}
out=${OUT:-build/metal_eco/wire_hold}/bad_input
rm -rf "$out"
mkdir -p "$out"

# Use the given change list, or an empty one
change=${CHANGE_NETS:-$out/no_change.txt}
if [ -z "${CHANGE_NETS:-}" ]; then
  : > "$change"
fi

# Damage one wire per copy and compare each copy with the file it came from
# Each bad copy then differs in exactly one net, which the check must name and count alone.
failed=0
for kind in wire via stripe; do
  copy=$out/$kind.def
  echo "wire hold bad input: $kind"
  if ! python3 tests/wire_hold/damage.py "$after" "$copy" $kind "$change" | tee "$out/$kind.damage"; then
    echo "wire hold bad input: no $kind copy written"
    failed=$((failed + 1))
    continue
  fi
  net=$(sed -n 's/^damage: \(special \)\{0,1\}net \([^ ]*\):.*/\2/p' "$out/$kind.damage")
  OUT=$out/$kind BEFORE_DEF=$after AFTER_DEF=$copy CHANGE_NETS=$change tests/wire_hold/run.sh > "$out/$kind.log" 2>&1
  status=$?
  log=$out/$kind/wire_hold_nets.log
  grep '^wire_hold: [0-9]* nets compared\|differs' "$log"
  if [ $status -eq 1 ] && grep -qF " net $net differs " "$log" \
      && grep -q '^wire_hold: .* 1 outside it differ (1 changed, 0 added, 0 removed)$' "$log"; then
    echo "wire hold bad input: $kind failed as expected"
  else
    echo "wire hold bad input: $kind was not found (exit $status), see $log"
    failed=$((failed + 1))
  fi
  rm -f "$copy"
done

if [ $failed -eq 0 ]; then
  echo "wire hold bad input: every bad copy failed"
  exit 0
fi
echo "wire hold bad input: $failed of 3 bad copies not found"
exit 1
