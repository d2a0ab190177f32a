#!/usr/bin/env bash
# Scan shift simulation on broken netlists
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/cuesta_jta/base/6_final.v}
build=build/scan_shift/bad
mkdir -p "$build"

if [[ ! -f "$netlist" ]]; then
  echo "FAIL no netlist at $netlist"
  echo "0 passed, 3 failed"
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
    echo "0 passed, 3 failed"
    exit 1
  fi
fi

# Find the chain ends
echo "Tracing the good netlist $netlist"
if ! tclsh tests/scan_shift/trace_chains.tcl "$netlist" 8 "$build/good_chains.args" > "$build/good_trace.log"; then
  cat "$build/good_trace.log"
  echo "FAIL the good netlist does not trace"
  echo "0 passed, 3 failed"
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

# Run one broken copy
expect_failure() {
  local case=$1 expected=$2 edits=$3
  local copy="$build/$case.v"
  sed -E "$edits" "$netlist" > "$copy"
  if cmp -s "$netlist" "$copy"; then
    echo "FAIL $case: the edit changed nothing"
    failed=$((failed + 1))
    return
  fi
  echo "Running $case on $copy"
  NETLIST=$copy BUILD="$build/$case" tests/scan_shift/run.sh > "$build/$case.log" 2>&1
  local status=$?
  if (( status != 0 )) && grep -q -E "$expected" "$build/$case.log"; then
    grep -E "$expected" "$build/$case.log" | head -n 3
    echo "PASS $case: the run failed as it should"
    passed=$((passed + 1))
  else
    tail -n 5 "$build/$case.log"
    echo "FAIL $case: the run exited with $status and did not report /$expected/"
    failed=$((failed + 1))
  fi
}

# Cut the end of chain 3
last=$(end_of 3 2)
echo "Cutting SCD of $last"
expect_failure broken_scd "^chain 3: FAIL, ends at net" "$(pin_edit "$last" SCD "1'b0")"

# Swap the ends of chain 2
first=$(end_of 2 1)
last=$(end_of 2 2)
first_net=$(pin_net "$first" SCD)
last_net=$(pin_net "$last" SCD)
echo "Swapping SCD of $first ($first_net) and $last ($last_net)"
expect_failure swapped_flops "scan flops are on no chain" \
  "$(pin_edit "$first" SCD "$last_net") $(pin_edit "$last" SCD "$first_net")"

# Hold one scan enable low
last=$(end_of 5 2)
echo "Holding SCE of $last low"
expect_failure cut_scan_enable "^FAIL chain 5: .* [1-9][0-9]* mismatches" "$(pin_edit "$last" SCE "1'b0")"

echo "$passed passed, $failed failed"
(( failed == 0 ))
