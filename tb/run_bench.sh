#!/usr/bin/env bash
# Top-level testbench runner

set -u
cd "$(dirname "$0")/.."

build=build/bench
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
tests=(workload_544 workload_528 mode_b switch errors saturate race clear resets code_change ahb)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Collect sources: packages first, then the rest of the RTL, the kit models and the bench
rtl=(rtl/*_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=(tb/cuesta_ref_pkg.sv tb/cuesta_bench_pkg.sv tb/cuesta_bin_model_pkg.sv tb/cuesta_ahb_master.sv
       tb/cuesta_symbol_source.sv tb/cuesta_jta_tb.sv)

# Build
mkdir -p "$build"
echo "building cuesta_jta_tb in $build"
if ! verilator --binary --timing --timescale 1ns/1ps --top-module cuesta_jta_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-SPECIFYIGN \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$build/obj" --build-jobs 4 -CFLAGS -O2 -MAKEFLAGS "OPT_FAST=-O2" \
    "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

# Run every test on its own
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  timeout 600 "$build/obj/Vcuesta_jta_tb" +verilator+seed+1 "+test=$test" +period_ns=7.5294 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e "^FIGURE " -e "^SIGNOFF " -e "^- " -e "^\s*$" "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-12s %6.1f s  %s\n" "$test" "$seconds" "$(grep "^FIGURE" "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL  %-12s %6.1f s  %s\n" "$test" "$seconds" "$(grep -m 1 -e "ERROR" -e "%Error" "$log")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
