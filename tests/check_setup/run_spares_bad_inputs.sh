#!/usr/bin/env bash
# Constraint check on release 1.3 bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
make=${MAKE:-make}
out=${OUT:?}
mkdir -p "$out"

echo "Making spare flops in use from $CHECK_DB"
openroad -exit -no_init -threads 1 "$root/tests/check_setup/make_spares_bad_inputs.tcl" > "$out/make_spares_bad_inputs.log" 2>&1 || {
  cat "$out/make_spares_bad_inputs.log"
  echo "FAIL spare inputs could not be made"
  exit 1
}
grep -E '^(Found|Left)' "$out/make_spares_bad_inputs.log"

# Check one copy, which must report its spare as an unclocked register
# The two cases run side by side; each writes its verdict to a file of its own.
expect_failure() {
  local case=$1
  local spare
  spare=$(sed -n "s/^Left \([^/]*\)\/.* in $case.odb$/\1/p" "$out/make_spares_bad_inputs.log")
  "$make" -C "$root" --no-print-directory check-setup-spares SPARES_PLACE_DB="$out/$case.odb" SPARES_GLOBAL_DB= \
    SPARES_PLACE_CHECKS="$out" > "$out/$case.log" 2>&1
  local status=$?
  {
    echo "Checked $case, which must report $spare among the unclocked registers"
    if [ $status -ne 0 ] && grep -q "^FAIL unclocked registers: 1 found" "$out/$case.log" \
        && grep -q "^ *$spare/CLK$" "$out/$case.log"; then
      grep "^FAIL" "$out/$case.log"
      echo "PASS $case: the check failed as it should"
    else
      echo "FAIL $case: the check exited with $status and did not report $spare alone"
    fi
  } > "$out/$case.verdict"
}

cases="floating_clock floating_reset"
for case in $cases; do
  rm -f "$out/$case.verdict"
done
for case in $cases; do
  expect_failure "$case" &
done
wait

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
