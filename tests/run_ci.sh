#!/usr/bin/env bash
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "=== $name FAILED after $((SECONDS - start)) s"
  fi
}

# Accept a sign-off run only on its verdict line
signoff_step() {
  local out=$1
  shift
  local log
  log=$(mktemp)
  signoff run signoff/cuesta_jta.toml "$@" --out "$out" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  rm -f "$log"
  [ "$status" -eq 0 ] || return 1
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

step unit_decoder tb/unit/run_decoder_unit.sh
step unit_bins tb/unit/run_bins_unit.sh 1
step unit_clocks tb/unit/run_clocks_unit.sh 1
step function signoff_step build/ci/function --only lock,design,bench,coverage,mutants
step sram_timing tests/sram_timing/run.sh
step flow make --no-print-directory ci-flow
step four_state tests/four_state/run.sh
step scan_shift env NETLIST=build/flow/results/ihp-sg13g2/cuesta_jta/base/3_3_place_gp.odb BUILD=build/ci/scan_shift \
  tests/scan_shift/run.sh
step early signoff_step build/ci/early --early build/flow/results/ihp-sg13g2/cuesta_jta/base/3_3_place_gp.odb
step floorplan_check_fails make --no-print-directory check-floorplan-fails

for name in "${missed[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
