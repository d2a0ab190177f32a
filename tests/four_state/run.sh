#!/usr/bin/env bash
# Four-state reset run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/cuesta_jta/base/1_2_yosys.v}
build=${BUILD:-build/four_state}
source=${SOURCE:-rtl}
mkdir -p "$build"

fail() {
  echo "FAIL $*"
  echo "FOUR-STATE FAIL"
  exit 1
}

if [[ -z "${PDK_ROOT:-}" ]]; then
  fail "PDK_ROOT is not set"
fi
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

# Copy the cell models with a 1 ns delay on every flop and latch output
# With zero-delay models Icarus lets a flop behind a deeper clock path see a neighbour's new Q at the same edge.
# The delay is far inside the shortest clock period, 7.27 ns.
models="$build/models"
mkdir -p "$models"
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #1 (\2, int_fwire_\3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models/sg13g2_stdcell.v"
if ! grep -q 'buf #1 (Q' "$models/sg13g2_stdcell.v"; then
  fail "no flop output found in the cell models to delay"
fi
cells=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$models/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

compile() {
  iverilog -g2012 -DFUNCTIONAL -Wno-timescale -Wno-portbind -Wno-implicit -s four_state_tb -o "$build/four_state.vvp" \
    tests/four_state/four_state_tb.sv "$@" "${cells[@]}" > "$build/compile.log" 2>&1
}

# Try the RTL first
design=""
if [[ "$source" == rtl ]]; then
  mapfile -t rtl < <(grep -o '"rtl/[^"]*\.sv"' design.json | tr -d '"')
  echo "Compiling the RTL (${#rtl[@]} files) with Icarus"
  if iverilog -g2012 -DFUNCTIONAL -Wno-timescale -s cuesta_jta -o "$build/rtl_only.vvp" "${rtl[@]}" "${cells[@]}" \
       > "$build/rtl_only.log" 2>&1; then
    if ! compile "${rtl[@]}"; then
      grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" | head -n 20
      fail "compilation of the bench with the RTL, see $build/compile.log"
    fi
    design="the RTL"
  else
    echo "Icarus cannot compile the RTL, first error:"
    grep -m 1 -E 'error' "$build/rtl_only.log"
    source=netlist
  fi
fi

# Fall back to the synthesized netlist
if [[ "$source" == netlist ]]; then
  if [[ ! -f "$netlist" ]]; then
    fail "no netlist at $netlist"
  fi
  echo "Compiling the netlist $netlist with Icarus"
  if ! compile "$netlist"; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" | head -n 20
    fail "compilation, see $build/compile.log"
  fi
  design="the netlist $netlist"
fi
if [[ -z "$design" ]]; then
  fail "SOURCE must be rtl or netlist, not $source"
fi

# Run
log="$build/four_state.log"
echo "Running on $design, log in $log"
start=$SECONDS
timeout 600 vvp -n "$build/four_state.vvp" "+source=$design" | tee "$log"
status=${PIPESTATUS[0]}
echo "Simulation took $((SECONDS - start)) s"
if (( status != 0 )); then
  fail "the simulation exited with $status"
fi

# Judge on the closing line
if [[ "$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$log" | tail -n 1)" == "FOUR-STATE PASS" ]]; then
  exit 0
fi
echo "FOUR-STATE FAIL"
exit 1
