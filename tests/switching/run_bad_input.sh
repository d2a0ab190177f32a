#!/usr/bin/env bash
# Switching run on bad inputs, each expected to fail

set -u
cd "$(dirname "$0")/../.."

results=${FINAL_RESULTS:-build/flow/results/ihp-sg13g2/cuesta_jta/eco}
netlist=${NETLIST:-$results/6_final.v}
sdf=${SDF:-build/switching/cuesta_jta_slow.sdf}
bad=${BUILD:-build/switching/bad}
cases=${*:-1 2 3}
codewords=${CODEWORDS:-20}
caught=0
missed=0
mkdir -p "$bad"

expect_fail() {
  local name=$1
  local log=$2
  local pattern=$3
  if grep -q "^SWITCHING PASS" "$log" && ! grep -q "^SWITCHING FAIL" "$log"; then
    echo "MISSED  $name: the run passed"
    missed=$((missed + 1))
  elif ! grep -q -e "$pattern" "$log"; then
    echo "MISSED  $name: the run failed, but not with \"$pattern\""
    missed=$((missed + 1))
  else
    echo "CAUGHT  $name: $(grep -m 1 -e "$pattern" "$log")"
    caught=$((caught + 1))
  fi
}

# Corrupt one expected counter and run the bench on the RTL
if [[ " $cases " == *" 1 "* ]]; then
  echo "case 1: one expected bin changed, on the RTL"
  BUILD="$bad/rtl" CODEWORDS=$codewords JOBS=1 tests/switching/run.sh rtl > "$bad/rtl_reference.log" 2>&1
  if [ ! -x "$bad/rtl/rtl/switching_tb" ] || ! grep -q "^SWITCHING PASS" "$bad/rtl_reference.log"; then
    echo "MISSED  the RTL run must pass before its input is corrupted, see $bad/rtl_reference.log"
    missed=$((missed + 1))
  else
    perl -pe 'if ($. == 32 * 17 + 3) { $_ = sprintf("%08x\n", (hex($_) + 1) & 0xffffffff) }' "$bad/rtl/bins.hex" \
      > "$bad/bins_corrupted.hex"
    "$bad/rtl/rtl/switching_tb" +codewords="$codewords" +switches=24 +seed=1 +beats="$bad/rtl/beats.hex" \
      +bins="$bad/bins_corrupted.hex" > "$bad/corrupted_bin.log" 2>&1
    expect_fail "corrupted bin" "$bad/corrupted_bin.log" "bin 17 counter 2 is"
  fi
fi

# Open the ref_clk gate straight from MODE, so that a switch cuts a ref_clk pulse or overlaps the sources
if [[ " $cases " == *" 2 "* ]]; then
  echo "case 2: ref_clk gate driven by the MODE bit without its handshake, on the netlist"
  [ -f "$netlist" ] || { echo "MISSED  no netlist at $netlist"; exit 1; }
  mode_net=$(perl -0777 -ne 'print $1 if /\\u_clock_reset\.u_core_mux\.u_ref_mode_sync\.sync_stage\[0\]\S*\s*\([^;]*?\.D\(\s*([^\s)]+)/s' "$netlist")
  MODE_NET="$mode_net" perl -0777 -pe 's/(\\u_clock_reset\.u_core_mux\.u_gate_ref\s+\([^;]*?\.B\()\s*[^\s)]+\s*\)/$1$ENV{MODE_NET})/s' \
    "$netlist" > "$bad/gate_bypass.v"
  if [ -z "$mode_net" ] || cmp -s "$netlist" "$bad/gate_bypass.v"; then
    echo "MISSED  the ref_clk gate or the MODE net was not found in $netlist"
    missed=$((missed + 1))
  else
    echo "u_gate_ref.B now on $mode_net"
    NETLIST="$bad/gate_bypass.v" SDF="$sdf" BUILD="$bad/netlist" CODEWORDS=$codewords JOBS=1 tests/switching/run.sh \
      > "$bad/gate_bypass.log" 2>&1
    expect_fail "gate bypass" "$bad/netlist/switching_netlist.log" "core_clk \(high\|low\) for"
    grep -e "^shortest core_clk" "$bad/netlist/switching_netlist.log"
  fi
fi

# Tie the CODE register's reset high, as a lost reset would, and run from zero and from random start values
# Its reset value and its zero start value are both 0 (RS(544,514)), so only a start value of 1 can show the fault.
# Seed 2 starts it at 1.
if [[ " $cases " == *" 3 "* ]]; then
  echo "case 3: reset of the CODE register tied high, zero and random start values, on the netlist"
  [ -f "$netlist" ] || { echo "MISSED  no netlist at $netlist"; exit 1; }
  code_seed=${CODE_SEED:-2}
  tie_net=$(perl -ne 'if (/\bsg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(\s*([\w\$]+)\s*\)/) { print "$1\n"; exit }' "$netlist")
  TIE_NET="$tie_net" perl -0777 -pe 's/(\\u_ahb\.code_select\S*\s+\([^;]*?\.RESET_B\()\s*[^\s)]+\s*\)/$1$ENV{TIE_NET})/s' \
    "$netlist" > "$bad/code_reset_lost.v"
  if [ -z "$tie_net" ] || cmp -s "$netlist" "$bad/code_reset_lost.v"; then
    echo "MISSED  the CODE register or a tie cell was not found in $netlist"
    missed=$((missed + 1))
  else
    echo "u_ahb.code_select RESET_B now on $tie_net"
    rm -f "$bad/start_values/random/start_values_seed_$code_seed.txt"
    NETLIST="$bad/code_reset_lost.v" SDF="$sdf" BUILD="$bad/start_values" FLOP_INIT_SEEDS=$code_seed \
      tests/switching/run_start_values.sh > "$bad/code_reset_lost.log" 2>&1
    start_value=$(awk '$2 ~ /^u_ahb_code_select/ { print $1 }' "$bad/start_values/random/start_values_seed_$code_seed.txt")
    echo "u_ahb.code_select starts at ${start_value:-none} from seed $code_seed"
    if [ "$start_value" != 1 ]; then
      echo "MISSED  lost CODE reset: seed $code_seed does not start the register at 1"
      missed=$((missed + 1))
    else
      expect_fail "lost CODE reset" "$bad/code_reset_lost.log" "^seed $code_seed *FAIL *[1-9]"
    fi
    grep -e "^start  " -e "^zero  " -e "^seed " "$bad/code_reset_lost.log"
  fi
fi

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
