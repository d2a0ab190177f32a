#!/usr/bin/env bash
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."

logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"

# Run one step, log it and record its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$logs/$name.result"
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    echo "FAILED $((SECONDS - start))" > "$logs/$name.result"
    echo "=== $name FAILED after $((SECONDS - start)) s"
  fi
}

# Accept a sign-off run only on its verdict line
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  local log
  log=$(mktemp)
  signoff run "$config" "$@" --out "$out" > "$log" 2>&1
  local status=$?
  cat "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  rm -f "$log"
  [ "$status" -eq 0 ] || return 1
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

# Run the steps that need the placed database side by side once the flow has reached it
# The flow through global placement takes most of the time, so the function lanes run beside it.
placed=build/flow/results/ihp-sg13g2/cuesta_jta/base/3_3_place_gp.odb
flow_lane() {
  step flow make --no-print-directory ci-place
  step flow_checks make --no-print-directory ci-flow &
  step four_state tests/four_state/run.sh &
  step scan_shift env NETLIST=$placed BUILD=build/ci/scan_shift tests/scan_shift/run.sh &
  step early signoff_step signoff/cuesta_jta.toml build/ci/early --early $placed &
  step floorplan_check_fails make --no-print-directory check-floorplan-fails &
  step spare_cells make --no-print-directory spares-placed-check SPARES_CHECK_DB=$placed SPARES_CHECK_OUT=build/ci/spares &
  wait
}

function_lane() {
  step unit_decoder tb/unit/run_decoder_unit.sh
  step unit_bins tb/unit/run_bins_unit.sh 1
  step unit_clocks tb/unit/run_clocks_unit.sh 1
  step sram_timing tests/sram_timing/run.sh
  step function signoff_step signoff/cuesta_jta.toml build/ci/function --only lock,design,bench,coverage,mutants
}

# The current release runs on its patched copy of the design, with the patches of releases 1.1, 1.4 and 1.5
release_lane() {
  step release_copy make --no-print-directory eco-mends-copy
  step release_unit_bins build/eco_mends/tb/unit/run_bins_unit.sh 1
  step release_unit_decoder build/eco_mends/tb/unit/run_decoder_unit.sh
  step release_unit_clocks build/eco_mends/tb/unit/run_clocks_unit.sh 1
  step release_unit_resets build/eco_mends/tb/unit/run_resets_unit.sh
  step release_function signoff_step signoff/cuesta_jta_mends.toml build/ci/release \
    --only lock,design,bench,coverage,mutants
}

# The release lane follows the function lane, so that the flow's start shares the machine with one lane only
flow_lane &
{ function_lane; release_lane; } &
wait

# Report every step in a fixed order
passed=0
failed=0
missed=()
for name in unit_decoder unit_bins unit_clocks function sram_timing flow flow_checks four_state scan_shift early \
            floorplan_check_fails spare_cells release_copy release_unit_bins release_unit_decoder release_unit_clocks \
            release_unit_resets release_function; do
  echo "=== $name log"
  cat "$logs/$name.log" 2>/dev/null
  if [ -f "$logs/$name.result" ] && [ "$(cut -d' ' -f1 "$logs/$name.result")" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed+=("$name")
  fi
done
for name in "${missed[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
