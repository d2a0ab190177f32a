#!/usr/bin/env bash
# Floorplan check on release 1.3 bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
make=${MAKE:-make}
out=${OUT:?}
mkdir -p "$out"

echo "Making bad inputs from $CHECK_DB"
openroad -exit -no_init -threads 1 "$root/tests/check_floorplan/make_spares_bad_inputs.tcl" \
  > "$out/make_spares_bad_inputs.log" 2>&1 || {
  cat "$out/make_spares_bad_inputs.log"
  echo "FAIL bad inputs could not be made"
  exit 1
}
grep -E '^(Found|Moved|Left|Took)' "$out/make_spares_bad_inputs.log"

# Check one bad input, which must fail and report each text given
# Two cases run side by side at most; each writes its verdict to a file of its own.
expect_failure() {
  local case=$1
  shift
  "$make" -C "$root" --no-print-directory check-floorplan-spares SPARES_PLACE_DB="$out/$case.odb" SPARES_GLOBAL_DB= \
    SPARES_PLACE_CHECKS="$out" > "$out/$case.log" 2>&1
  local status=$?
  local missing=0
  local line
  for line in "$@"; do
    grep -q -F -e "$line" "$out/$case.log" || missing=$((missing + 1))
  done
  {
    echo "Checked $case"
    grep "^FAIL" "$out/$case.log"
    if [ $status -ne 0 ] && [ $missing -eq 0 ]; then
      echo "PASS $case: the check failed as it should"
    else
      echo "FAIL $case: the check exited with $status, and $missing of $# reports were missing"
    fi
  } > "$out/$case.verdict"
}

log=$out/make_spares_bad_inputs.log
clocked=$(sed -n 's/^Moved \([^/]*\)\/CLK .* in clocked_spare.odb$/\1/p' "$log")
floating=$(sed -n 's/^Left \([^/]*\)\/CLK .* in floating_clock.odb$/\1/p' "$log")
capture=$(sed -n 's/^Took .* and \(.*\)$/\1/p' "$log")
others=", $(($(sed -n 's/^Found \([0-9]*\) spare flops$/\1/p' "$log") - 1)) spare flops with tied inputs left out"

cases="clocked_spare floating_clock bypassed_latch"
for case in $cases; do
  rm -f "$out/$case.verdict"
done
expect_failure clocked_spare \
  "FAIL scan coverage: 1 flip-flops outside the chains: $clocked in no chain$others" \
  "FAIL scan enable: 1 SCE pins off scan_en: $clocked$others" &
expect_failure floating_clock \
  "FAIL scan coverage: 1 flip-flops outside the chains: $floating in no chain$others" \
  "FAIL scan enable: 1 SCE pins off scan_en: $floating$others" &
wait
expect_failure bypassed_latch "changes clock at $capture without a lockup latch"

passed=0
failed=0
for case in $cases; do
  if [ -f "$out/$case.verdict" ]; then
    cat "$out/$case.verdict"
  else
    echo "FAIL $case: no verdict was written"
  fi
  if [ -f "$out/$case.verdict" ] && grep -q "^PASS $case:" "$out/$case.verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
