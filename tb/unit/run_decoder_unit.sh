#!/bin/bash
# Decoder unit testbench at 48 and 24 multipliers

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_decoder
seed=${SEED:-1}
sources=(
  "$root/rtl/cuesta_gf_pkg.sv"
  "$root/rtl/cuesta_syndrome.sv"
  "$root/rtl/cuesta_key_solver.sv"
  "$root/rtl/cuesta_chien_search.sv"
  "$root/rtl/cuesta_burst_tracker.sv"
  "$root/rtl/cuesta_decoder.sv"
  "$root/tb/unit/decoder_unit_tb.sv"
)

passed=0
failed=0
mkdir -p "$build"

for multipliers in ${MULTIPLIER_SET:-48 24}; do
  objects=$build/obj_$multipliers
  log=$build/run_$multipliers.log

  # Build the bench for this multiplier count
  echo "building MULTIPLIERS=$multipliers"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -GMULTIPLIERS="$multipliers" --top-module decoder_unit_tb \
      --Mdir "$objects" -o decoder_unit_tb "${sources[@]}" > "$build/build_$multipliers.log" 2>&1; then
    echo "build failed, see $build/build_$multipliers.log"
    failed=$((failed + 1))
    continue
  fi

  # Run it and take its closing counts
  echo "running MULTIPLIERS=$multipliers, seed $seed"
  "$objects/decoder_unit_tb" +seed="$seed" 2>&1 | tee "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "no result from the run at MULTIPLIERS=$multipliers"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
