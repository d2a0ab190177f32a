#!/usr/bin/env bash
# Switching runs from zero and random start values

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/switching_start_values}
seeds=${FLOP_INIT_SEEDS:-"11 12"}
start=$(date +%s)
mkdir -p "$build"

# Start the zero run and the seeded runs side by side
# The zero run is the bench as the release runs it. The seeded runs share a compile of their own, because their
# cell models carry extra clock and data nets, and two of them run beside the zero run.
echo "zero start values in $build/zero, log in $build/zero.log"
FLOP_INIT=1 FLOP_INIT_SEED= BUILD="$build/zero" JOBS=1 tests/switching/run.sh > "$build/zero.log" 2>&1 &
zero=$!
echo "random start values from seeds $seeds in $build/random, log in $build/random.log"
FLOP_INIT=1 FLOP_INIT_SEED="$seeds" PARALLEL_RUNS=2 BUILD="$build/random" JOBS=1 tests/switching/run.sh \
  > "$build/random.log" 2>&1 &
random=$!

# Wait for both
wait $zero
zero_status=$?
echo "zero run done, exit status $zero_status, $(tail -n 1 "$build/zero.log")"
wait $random
random_status=$?
echo "seeded runs done, exit status $random_status, $(tail -n 1 "$build/random.log")"

# Tabulate every run against the reference model
failed=0
[ "$zero_status" -eq 0 ] || failed=1
[ "$random_status" -eq 0 ] || failed=1
printf "%-12s %-6s %-16s %-20s %-19s %s\n" "start" "result" "counters differ" "shortest high (ns)" "shortest low (ns)" \
  "core_clk unknown"
for run in zero $seeds; do
  if [ "$run" = zero ]; then
    log=$build/zero/switching_netlist.log
    label=zero
  else
    log=$build/random/switching_netlist_seed_$run.log
    label="seed $run"
  fi
  result=$(grep -E '^SWITCHING (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1 | awk '{ print $2 }')
  differ=$(sed -n 's/^bins: .* reference model, \([0-9]*\) differ$/\1/p' "$log" 2>/dev/null)
  pulses=$(sed -n 's/^shortest core_clk high pulse \([0-9.]*\) ns, low pulse \([0-9.]*\) ns, .* short, \([0-9]*\) unknown$/\1 \2 \3/p' \
    "$log" 2>/dev/null)
  read -r high low unknown <<< "${pulses:-none none none}"
  printf "%-12s %-6s %-16s %-20s %-19s %s\n" "$label" "${result:-none}" "${differ:-none}" "$high" "$low" "$unknown"
  [ "$result" = PASS ] && [ "$differ" = 0 ] || failed=1
done

minutes=$(( ($(date +%s) - start) / 60 ))
seconds=$(( ($(date +%s) - start) % 60 ))
echo "wall time ${minutes} min ${seconds} s"
if [ "$failed" -ne 0 ]; then
  echo "START VALUES FAIL"
  exit 1
fi
echo "START VALUES PASS"
