#!/usr/bin/env bash
# Clock unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_clocks"
seed="${1:-1}"

if [[ -z "${PDK_ROOT:-}" ]]; then
  echo "PDK_ROOT is not set" >&2
  exit 1
fi
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# Compile the bench with the kit's cell models
mkdir -p "$build"
cd "$root"
# The kit's models draw "sorry: ifnone" notes from Icarus about specify blocks that it ignores anyway.
echo "compiling clocks_unit_tb"
rm -f "$build/clocks_unit.vvp"
status=0
iverilog -g2012 -Wall -Wno-timescale -Wno-portbind -Wno-implicit -s clocks_unit_tb -o "$build/clocks_unit.vvp" \
  tb/unit/clocks_unit_tb.sv \
  rtl/cuesta_sync.sv \
  rtl/cuesta_reset_sync.sv \
  rtl/cuesta_clock_test_mux.sv \
  rtl/cuesta_core_clock_mux.sv \
  rtl/cuesta_clock_reset.sv \
  rtl/cuesta_rate_fifo.sv \
  rtl/cuesta_pass_through.sv \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" \
  > "$build/compile.log" 2>&1 || status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" || true
if (( status != 0 )); then
  echo "compilation failed"
  exit 1
fi

# Run and judge the last line
log="$build/clocks_unit_seed$seed.log"
echo "running seed $seed, log in $log"
vvp -n "$build/clocks_unit.vvp" "+seed=$seed" | tee "$log"

last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [[ "$last" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] && (( BASH_REMATCH[2] == 0 && BASH_REMATCH[1] > 0 )); then
  echo "clocks unit bench passed"
  exit 0
fi
echo "clocks unit bench failed"
exit 1
