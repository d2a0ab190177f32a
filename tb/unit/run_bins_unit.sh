#!/usr/bin/env bash
# Bin engine and AHB slave unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_bins
sram=${PDK_ROOT:?PDK_ROOT must point at the IHP kit}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${1:-1}

mkdir -p "$build"

echo "building with Verilator into $build"
verilator --binary --timing --assert -j 2 -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL \
  --top-module bins_unit_tb \
  --Mdir "$build/obj" -o bins_unit_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$root/rtl/cuesta_bin_pkg.sv" \
  "$root/rtl/cuesta_sync.sv" \
  "$root/rtl/cuesta_reset_sync.sv" \
  "$root/rtl/cuesta_sram_2p.sv" \
  "$root/rtl/cuesta_bin_bank.sv" \
  "$root/rtl/cuesta_bin_engine.sv" \
  "$root/rtl/cuesta_ahb_slave.sv" \
  "$root/tb/unit/bins_unit_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

echo "running with seed $seed"
log=$build/run_seed$seed.log
set +e
"$build/obj/bins_unit_tb" +seed="$seed" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "simulation ended abnormally (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
case "$summary" in
  *", 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
