#!/usr/bin/env bash
# Scan shift simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/cuesta_jta/eco/6_final.v}
build=${BUILD:-build/scan_shift}
chains=8
cases=3
mkdir -p "$build"

fail() {
  echo "FAIL $*"
  echo "0 passed, $cases failed"
  exit 1
}

if [[ -z "${PDK_ROOT:-}" ]]; then
  fail "PDK_ROOT is not set"
fi
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
if [[ ! -f "$netlist" ]]; then
  fail "no netlist at $netlist (set NETLIST to a netlist or a placed .odb)"
fi

# Write a netlist from a database
if [[ "$netlist" == *.odb ]]; then
  database=$netlist
  netlist="$build/$(basename "$database" .odb).v"
  echo "Writing $netlist from $database"
  rm -f "$netlist"
  if ! DATABASE=$database NETLIST_OUT=$netlist openroad -exit -no_init -threads 1 tests/scan_shift/write_netlist.tcl \
       > "$build/write_netlist.log" 2>&1 || [[ ! -s "$netlist" ]]; then
    cat "$build/write_netlist.log"
    fail "could not write a netlist from $database"
  fi
fi
echo "Netlist $netlist"

# Trace the chains
echo "Tracing $chains chains"
if ! tclsh tests/scan_shift/trace_chains.tcl "$netlist" "$chains" "$build/chains.args"; then
  fail "chain trace"
fi

# Copy the cell models with a 1 ns delay on every flop and latch output
# With zero-delay models Icarus lets a flop behind a deeper clock tree see its neighbour's new Q at the same edge,
# so a chain drops a bit. The delay is far inside the 40 ns shift period.
models="$build/models"
mkdir -p "$models"
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #1 (\2, int_fwire_\3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #1 (Q' "$models/sg13g2_stdcell.v")
if (( delayed == 0 )); then
  fail "no flop output found in the cell models to delay"
fi
echo "Delayed $delayed flop and latch outputs in the cell models"

# Compile
echo "Compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -Wno-timescale -Wno-portbind -Wno-implicit -s scan_shift_tb -o "$build/scan_shift.vvp" \
  tests/scan_shift/scan_shift_tb.sv \
  "$netlist" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$models/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/compile.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" "$build/compile.log" | head -n 20
if (( status != 0 )); then
  fail "compilation, see $build/compile.log"
fi

# Shift in each source clock case, one simulation a case side by side
# Each simulation starts from the same reset and runs the one case that +case= names. Its progress lines are
# stamped with the elapsed time on the console only, so the logs keep the bench's own lines.
log="$build/scan_shift.log"
echo "Running $cases cases side by side, logs in $build/case_*.log"
start=$SECONDS
pids=()
for (( index = 0; index < cases; index++ )); do
  : > "$build/case_$index.log"
  (
    timeout 1500 vvp -n "$build/scan_shift.vvp" $(cat "$build/chains.args") +case=$index |
      while IFS= read -r line; do
        echo "$line" >> "$build/case_$index.log"
        if [[ "$line" == "  "* || "$line" == "Case "* || "$line" == *" case "* ]]; then
          echo "$line ($((SECONDS - start)) s)"
        fi
      done
    exit "${PIPESTATUS[0]}"
  ) &
  pids+=($!)
done
status=0
for (( index = 0; index < cases; index++ )); do
  wait "${pids[$index]}"
  case_status=$?
  if (( case_status != 0 )); then
    echo "Case $index: the simulation exited with $case_status"
    status=$case_status
  fi
done
echo "Simulation took $((SECONDS - start)) s"
cat "$build"/case_*.log > "$log"
grep -E '^(PASS|FAIL) chain ' "$log"
if (( status != 0 )); then
  fail "a simulation exited with $status"
fi

# Judge on the case lines and the closing lines
# Every case's simulation must close with "1 passed, 0 failed" and one PASS case line.
case_closes=$(grep -c -E '^1 passed, 0 failed$' "$log")
case_passes=$(grep -c -E '^PASS case ' "$log")
if (( case_closes == cases && case_passes == cases )) && ! grep -q '^FAIL' "$log" &&
   ! grep -q -E '^[0-9]+ passed, [1-9][0-9]* failed$' "$log"; then
  echo "Scan shift PASS"
  echo "$cases passed, 0 failed"
  exit 0
fi
echo "Scan shift FAIL"
grep -E '^(FAIL|PASS) case ' "$log"
echo "$case_passes passed, $((cases - case_passes)) failed"
exit 1
