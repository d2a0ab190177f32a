#!/usr/bin/env bash
# Floorplan check on bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
make=${MAKE:-make}
out=${OUT:?}
mkdir -p "$out"

echo "Making bad inputs from $CHECK_DB"
openroad -exit -no_init -threads 1 "$root/tests/check_floorplan/make_bad_inputs.tcl" > "$out/make_bad_inputs.log" 2>&1 || {
  cat "$out/make_bad_inputs.log"
  echo "FAIL bad inputs could not be made"
  exit 1
}
grep -E '^(Moved|Cut|Wrote)' "$out/make_bad_inputs.log"

# Check one bad input, which must fail on the item named
# The three cases run side by side; each writes its verdict to a file of its own.
expect_failure() {
  local case=$1 item=$2 db=$3 settings=$4
  "$make" -C "$root" --no-print-directory check-floorplan CHECK_DB="$db" CHECK_SETTINGS="$settings" \
    CHECK_LOG_STEM="check_floorplan_$case" > "$out/$case.log" 2>&1
  local status=$?
  {
    echo "Checked $case, which must fail on $item"
    if [ $status -ne 0 ] && grep -q "^FAIL $item" "$out/$case.log"; then
      grep "^FAIL" "$out/$case.log"
      echo "PASS $case: the check failed as it should"
    else
      echo "FAIL $case: the check exited with $status and did not report $item"
    fi
  } > "$out/$case.verdict"
}

cases="moved_macro broken_chain wrong_layer"
for case in $cases; do
  rm -f "$out/$case.verdict"
done
expect_failure moved_macro "SRAM stack" "$out/moved_macro.odb" "$CHECK_SETTINGS" &
expect_failure broken_chain "scan chains" "$out/broken_chain.odb" "$CHECK_SETTINGS" &
expect_failure wrong_layer "setting MAX_ROUTING_LAYER" "$CHECK_DB" "$out/wrong_layer.tcl" &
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
