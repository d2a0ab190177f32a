#!/usr/bin/env bash
# Constraint and legality checks on bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
make=${MAKE:-make}
out=${OUT:?}
mkdir -p "$out"

echo "Making bad inputs from $CHECK_DB"
FLOW_SDC_FILE=${SDC_FILE:-$root/flow/constraints/cuesta_jta_flow.sdc} \
  openroad -exit -no_init -threads 1 "$root/tests/check_setup/make_bad_inputs.tcl" > "$out/make_bad_inputs.log" 2>&1 || {
  cat "$out/make_bad_inputs.log"
  echo "FAIL bad inputs could not be made"
  exit 1
}
grep -E '^(Moved|Disconnected|Added|Wrote)' "$out/make_bad_inputs.log"

echo "Checking the bad database with the bad SDC"
"$make" -C "$root" --no-print-directory check-setup CHECK_DB="$out/bad.odb" SDC_FILE="$out/bad.sdc" > "$out/check_setup.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$out/check_setup.log"
passed=0
failed=0
if [ $status -ne 0 ]; then
  echo "PASS exit: the check exited with $status"
  passed=$((passed + 1))
else
  echo "FAIL exit: the check exited with 0"
  failed=$((failed + 1))
fi
for item in "constraints read" "unconstrained endpoints" "unclocked registers" "macro placement" "supply pins"; do
  if grep -q "^FAIL $item" "$out/check_setup.log"; then
    echo "PASS $item: reported"
    passed=$((passed + 1))
  else
    echo "FAIL $item: not reported"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
