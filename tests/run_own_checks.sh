#!/usr/bin/env bash
# Own sign-off checks on the routed design

set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/own_checks}
mkdir -p "$out"
checks=(clock_skew utilization scan_shift four_state switching sram_timing)
if [ $# -gt 0 ]; then
  checks=("$@")
fi

passed=0
failed=0
for check in "${checks[@]}"; do
  script=tests/$check/run.sh
  log=$out/$check.log
  echo "own check: $check"
  if [ ! -x "$script" ]; then
    echo "own check: $check FAIL, $script missing"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s)
  "$script" > "$log" 2>&1
  status=$?
  tail -n 3 "$log" | sed 's/^/  /'
  if [ $status -eq 0 ]; then
    echo "own check: $check PASS in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "own check: $check FAIL (exit $status) in $(( $(date +%s) - start )) s, see $log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
