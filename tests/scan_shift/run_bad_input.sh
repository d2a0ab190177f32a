#!/usr/bin/env bash
# Scan shift simulation on broken netlists
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/cuesta_jta/eco/6_final.v}
old_netlist=${OLD_NETLIST:-build/flow_r15/results/ihp-sg13g2/cuesta_jta/base/6_final.odb}
build=${BUILD:-build/scan_shift/bad}
total=5
mkdir -p "$build"

if [[ ! -f "$netlist" ]]; then
  echo "FAIL no netlist at $netlist"
  echo "0 passed, $total failed"
  exit 1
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
    echo "FAIL could not write a netlist from $database"
    echo "0 passed, $total failed"
    exit 1
  fi
fi

# Find the chain ends
echo "Tracing the good netlist $netlist"
if ! tclsh tests/scan_shift/trace_chains.tcl "$netlist" 8 "$build/good_chains.args" > "$build/good_trace.log"; then
  cat "$build/good_trace.log"
  echo "FAIL the good netlist does not trace"
  echo "0 passed, $total failed"
  exit 1
fi
end_of() {
  sed -n -E "s/^chain $1: .* from (\S+) to (\S+)$/\\$2/p" "$build/good_trace.log"
}

# Quote a name for sed
quote() {
  printf '%s' "$1" | sed -e 's/[][\.*^$/&]/\\&/g'
}

# Read one pin's net
pin_net() {
  local name pin
  name=$(quote "$1")
  pin=$2
  sed -n -E "/^ *sg13g2_\\w+ \\\\?$name +\\(/,/;/ s/.*\\.$pin\\(([^()]*)\\).*/\\1/p" "$netlist"
}

# Build a sed edit for one pin
pin_edit() {
  local name pin net
  name=$(quote "$1")
  pin=$2
  net=$(quote "$3")
  printf '%s' "/^ *sg13g2_\\w+ \\\\?$name +\\(/,/;/ s/\\.$pin\\([^()]*\\)/.$pin($net)/;"
}

passed=0
failed=0

# Run one netlist that must fail with every expected line
expect_failure() {
  local case=$1 copy=$2
  shift 2
  local log="$build/$case.log"
  echo "Running $case on $copy"
  NETLIST=$copy BUILD="$build/$case" tests/scan_shift/run.sh 2>&1 | tee "$log" |
    grep --line-buffered -E '^(PASS|FAIL) case ' | sed -u 's/^/  /'
  local status=${PIPESTATUS[0]}
  local expected missing=""
  for expected in "$@"; do
    if ! grep -q -E "$expected" "$log"; then
      missing+=" /$expected/"
    fi
  done
  if (( status != 0 )) && [[ -z "$missing" ]]; then
    for expected in "$@"; do
      grep -E "$expected" "$log" | head -n 3
    done
    echo "PASS $case: the run failed as it should"
    passed=$((passed + 1))
  else
    tail -n 5 "$log"
    echo "FAIL $case: the run exited with $status and did not report$missing"
    failed=$((failed + 1))
  fi
}

# Break one copy of the good netlist
expect_edit_failure() {
  local case=$1 edits=$2
  shift 2
  local copy="$build/$case.v"
  sed -E "$edits" "$netlist" > "$copy"
  if cmp -s "$netlist" "$copy"; then
    echo "FAIL $case: the edit changed nothing"
    failed=$((failed + 1))
    return
  fi
  expect_failure "$case" "$copy" "$@"
}

# Cut the end of chain 3
last=$(end_of 3 2)
echo "Cutting SCD of $last"
expect_edit_failure broken_scd "$(pin_edit "$last" SCD "1'b0")" "^chain 3: FAIL, ends at net"

# Swap the ends of chain 2
first=$(end_of 2 1)
last=$(end_of 2 2)
first_net=$(pin_net "$first" SCD)
last_net=$(pin_net "$last" SCD)
echo "Swapping SCD of $first ($first_net) and $last ($last_net)"
expect_edit_failure swapped_flops "$(pin_edit "$first" SCD "$last_net") $(pin_edit "$last" SCD "$first_net")" \
  "scan flops are on no chain"

# Hold one scan enable low
last=$(end_of 5 2)
echo "Holding SCE of $last low"
expect_edit_failure cut_scan_enable "$(pin_edit "$last" SCE "1'b0")" "^FAIL chain 5: .* [1-9][0-9]* mismatches"

# Hold one clock gate's test enable low
# Only a gated design has clock gates, so the case is counted only there.
gate=$(sed -n -E 's/^ *sg13g2_slgcp_[0-9]+ \\?(\S+) +\(.*/\1/p' "$netlist" | head -n 1)
if [[ -n "$gate" ]]; then
  total=$((total + 1))
  echo "Holding SCE of clock gate $gate low"
  expect_edit_failure gate_scan_enable "$(pin_edit "$gate" SCE "1'b0")" "^FAIL chain [0-9]+: .* [1-9][0-9]* mismatches"
fi

# Clock one spare flop
# Only a layout with spares has them, so the case is counted only there. A spare flop off the chains passes only
# with its clock, scan data and scan enable tied.
spare=$(sed -n -E 's/^ *sg13g2_sdfrbp_[0-9]+ \\?(spare_\S+) +\(.*/\1/p' "$netlist" | head -n 1)
if [[ -n "$spare" && -n "${SCAN_SPARE_PATTERN:-}" ]]; then
  total=$((total + 1))
  echo "Clocking spare flop $spare from core_clk"
  expect_edit_failure clocked_spare "$(pin_edit "$spare" CLK core_clk)" "^FAIL spare flop .* CLK not tied"
fi

# Clock the core clock mux's scan flops from the source pins again
edits=""
moved=0
for side in fe ref; do
  while read -r flop; do
    edits+="$(pin_edit "$flop" CLK "${side}_clk") "
    moved=$((moved + 1))
  done < <(sed -n -E "s/^ *sg13g2_sdfrbpq?_[0-9]+ \\\\?(u_clock_reset\\.u_core_mux\\.(u_)?${side}_\\S+) +\\(.*/\\1/p" "$netlist")
done
echo "Moving CLK of $moved core clock mux scan flops to fe_clk and ref_clk"
expect_edit_failure raw_source_clocks "$edits" "^FAIL case stopped_low: " "^FAIL case stopped_high: "

# Run the earlier design, whose core clock mux flops sit on the source pins
expect_failure old_design "$old_netlist" "^FAIL case stopped_low: " "^FAIL case stopped_high: "

echo "$passed passed, $failed failed"
(( passed == total && failed == 0 ))
