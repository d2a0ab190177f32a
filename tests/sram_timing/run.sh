#!/usr/bin/env bash
# SRAM wrapper timing run

set -u
cd "$(dirname "$0")/../.."

build=${SRAM_TIMING_BUILD:-build/sram_timing}
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
codewords=${CODEWORDS:-210}

# Collect the RTL, packages first
# A file listed in SUBSTITUTE is built in place of the RTL file of the same name, so that a changed copy can be
# tried without touching rtl/.
rtl=(rtl/*_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done
for substitute in ${SUBSTITUTE:-}; do
  found=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$substitute")" ]; then
      echo "using $substitute in place of ${rtl[$i]}"
      rtl[$i]=$substitute
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "$substitute replaces no file in rtl/"
    echo "SRAM TIMING FAIL"
    exit 1
  fi
done

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=(tb/cuesta_ref_pkg.sv tb/cuesta_bench_pkg.sv tb/cuesta_bin_model_pkg.sv tb/cuesta_ahb_master.sv
       tb/cuesta_symbol_source.sv tests/sram_timing/cuesta_sram_timing_tb.sv)

# Check the inputs
for file in "${rtl[@]}" "${models[@]}" "${bench[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "SRAM TIMING FAIL"
    exit 1
  fi
done
if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "SRAM TIMING FAIL"
  exit 1
fi

# Build
mkdir -p "$build"
echo "building cuesta_sram_timing_tb in $build"
if ! verilator --binary --timing --timescale 1ns/1ps --top-module cuesta_sram_timing_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-SPECIFYIGN \
    -DFUNCTIONAL ${DEFINES:-} --x-initial unique --x-assign unique \
    --Mdir "$build/obj" --build-jobs 2 -j 2 -CFLAGS -O2 -MAKEFLAGS "OPT_FAST=-O2" \
    "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "SRAM TIMING FAIL"
  exit 1
fi

# Run both codes
failed=0
for length in 544 528; do
  log="$build/rs$length.log"
  echo "running RS($length,514), $codewords codewords"
  timeout 900 "$build/obj/Vcuesta_sram_timing_tb" +verilator+seed+1 "+length=$length" "+codewords=$codewords" 2>&1 \
    | tee "$log" | grep --line-buffered -e "sram_timing:" -e "^ERROR" -e "%Error"
  code=${PIPESTATUS[0]}
  if [ $code -eq 0 ] && [ "$(grep -v -e "^- " -e "^\s*$" "$log" | tail -n 1)" = "SRAM TIMING PASS" ]; then
    echo "RS($length,514) PASS"
  else
    echo "RS($length,514) FAIL (exit $code, see $log)"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "SRAM TIMING PASS"
  exit 0
fi
echo "SRAM TIMING FAIL"
exit 1
