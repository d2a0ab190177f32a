#!/usr/bin/env bash
# Core clock switching simulation

set -u -o pipefail
cd "$(dirname "$0")/../.."

target=${1:-netlist}
results=${FINAL_RESULTS:-build/flow/results/ihp-sg13g2/cuesta_jta/eco}
netlist=${NETLIST:-$results/6_final.v}
build=${BUILD:-build/switching}
sdf=${SDF:-$build/cuesta_jta_slow.sdf}
codewords=${CODEWORDS:-20}
switches=${SWITCHES:-24}
seed=${SEED:-1}
limit=${LIMIT_MINUTES:-40}
jobs=${JOBS:-2}
seeds=(${FLOP_INIT_SEED:-})
parallel=${PARALLEL_RUNS:-3}
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
start=$(date +%s)

fail() {
  echo "$1"
  echo "SWITCHING FAIL"
  exit 1
}

case "$target" in
  rtl | netlist) ;;
  *) fail "usage: run.sh [netlist | rtl]" ;;
esac
for seed_value in "${seeds[@]}"; do
  [[ "$seed_value" =~ ^[0-9]+$ ]] && [ "$seed_value" -lt 4294967296 ] \
    || fail "FLOP_INIT_SEED takes seeds from 0 to 4294967295, not $seed_value"
done
if [ ${#seeds[@]} -gt 0 ] && { [ "$target" = rtl ] || [ "${FLOP_INIT:-1}" = 0 ]; }; then
  fail "FLOP_INIT_SEED needs the netlist and FLOP_INIT=1"
fi
mkdir -p "$build"

# Build the stimulus and the expected bins with the reference model
echo "building the stimulus generator"
if ! verilator --binary -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module switching_stimulus \
    --Mdir "$build/stimulus" -o switching_stimulus tb/cuesta_ref_pkg.sv tests/switching/switching_stimulus.sv \
    > "$build/stimulus.log" 2>&1; then
  fail "stimulus build failed, see $build/stimulus.log"
fi
"$build/stimulus/switching_stimulus" +codewords="$codewords" +seed="$seed" +beats="$build/beats.hex" \
  +bins="$build/bins.hex" | grep -v "^- " || fail "stimulus generation failed"

plusargs=(+codewords="$codewords" +switches="$switches" +seed="$seed" +beats="$build/beats.hex" +bins="$build/bins.hex")
log=$build/switching_$target.log

if [ "$target" = "rtl" ]; then

  # Build the bench on the RTL
  rtl=(rtl/*_pkg.sv)
  for file in rtl/*.sv; do
    case "$file" in
      *_pkg.sv) ;;
      *) rtl+=("$file") ;;
    esac
  done
  echo "building the bench on the RTL"
  if ! verilator --binary --timing --timescale 1ns/1ps --top-module switching_tb -j "$jobs" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-SPECIFYIGN \
      -DFUNCTIONAL -DCORE_CLK_NET=dut.core_clk --Mdir "$build/rtl" -o switching_tb \
      "${rtl[@]}" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      tests/switching/switching_tb.sv > "$build/rtl_build.log" 2>&1; then
    grep -m 5 "%Error" "$build/rtl_build.log"
    fail "RTL build failed, see $build/rtl_build.log"
  fi

  # Run it
  echo "running on the RTL, log in $log"
  timeout $((limit * 60)) "$build/rtl/switching_tb" "${plusargs[@]}" +core_net=core_clk 2>&1 | tee "$log"
  code=${PIPESTATUS[0]}
  logs=("$log")

else

  # Write the SDF from the routed database when none is given, or when the database is newer
  # An SDF left from an earlier database would annotate the wrong cells (r16 read r09's delays into r15's netlist).
  odb=${ODB:-$results/6_final.odb}
  spef=${SPEF:-$results/6_final.spef}
  if [ -z "${SDF:-}" ] && { [ ! -f "$sdf" ] || [ "$odb" -nt "$sdf" ] || [ "$spef" -nt "$sdf" ]; }; then
    [ -f "$odb" ] || fail "no SDF at $sdf and no database at $odb"
    [ -f "$spef" ] || fail "no SPEF at $spef for $odb"
    echo "writing $sdf from $odb and $spef"
    ODB="$odb" SPEF="$spef" SDF="$sdf" openroad -exit -threads 1 tests/switching/write_sdf.tcl \
      > "$build/write_sdf.log" 2>&1 || fail "write_sdf.tcl failed, see $build/write_sdf.log"
  fi
  [ -f "$netlist" ] || fail "no netlist at $netlist"
  echo "netlist $netlist"
  echo "delays  $sdf"

  # Write the netlist and the SDF in the form Icarus reads
  if [ "$sdf" = none ]; then
    perl tests/switching/icarus_views.pl "$netlist" "$build/netlist_flat.v" || fail "netlist conversion failed"
  else
    perl tests/switching/icarus_views.pl "$netlist" "$build/netlist_flat.v" "$sdf" "$build/delays_flat.sdf" \
      || fail "netlist or SDF conversion failed"
  fi

  # Find the net on the core clock mux output
  net=$(perl -0777 -ne 'print $1 if /u_clock_reset_u_core_mux_u_test_mux_u_mux\s*\(.*?\.X\(\s*([^\s)]+)\s*\)/s' \
    "$build/netlist_flat.v")
  [ -n "$net" ] || fail "no core clock mux output found in $netlist"
  echo "core_clk net: $net (X of u_clock_reset.u_core_mux.u_test_mux.u_mux)"

  # Start the flops without a reset and the SRAM outputs from 0, as the RTL run does
  # Their outputs start unknown, and some of their logic keeps an unknown value where the chip resolves it: in bank
  # 7 of r43's netlist the write value register's own output reaches its input on two paths that meet again, so
  # X stayed X through the clear and every counter of bins 56 to 63 read X. From 20 to 120 ns, before either reset
  # is released, the reset inside each such cell model is asserted. FLOP_INIT=0 runs without it, and FLOP_INIT_SEED
  # gives them random start values instead (see below).
  flop_init=()
  if [ "${FLOP_INIT:-1}" != 0 ] && [ ${#seeds[@]} -eq 0 ]; then
    perl tests/switching/flop_init.pl "$build/netlist_flat.v" "$build/switching_flop_init.svh" 20 100 \
      || fail "no start values written for the flops without a reset"
    flop_init=(-DFLOP_INIT -I"$build")
  fi

  # Make the state-independent paths of the cell models unconditional
  # Icarus drops every edge-sensitive ifnone path, and each flop's only other clock-to-output paths need SCE high,
  # so in functional operation every flop would switch with no delay and hold races would appear between flops.
  # The copy stays in the build folder.
  sed -E 's/\bifnone\b//' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_paths.v"
  annotate=(-DSDF="\"$build/delays_flat.sdf\"")

  # Delay every flop and latch output by 1 ns instead when SDF is none
  # A placed netlist has no delays worth annotating. Without any, a flop behind a deeper clock path would see its
  # neighbour's new Q at the same edge, as in the scan shift run.
  if [ "$sdf" = none ]; then
    sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #1 (\2, int_fwire_\3);/' \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_paths.v"
    grep -q 'buf #1 (Q' "$build/sg13g2_stdcell_paths.v" || fail "no flop output found in the cell models to delay"
    annotate=()
  fi

  # Give the flops without a reset and the SRAM outputs random start values instead of 0
  # A reset lost from a register that needs one shows only when its start value differs from its reset value. Each
  # value follows from the seed and the register's name. The seeds are given at run time, so one compile serves them
  # all, and each run lists its values in the build folder.
  if [ ${#seeds[@]} -gt 0 ]; then
    perl tests/switching/flop_init.pl --random "$build/sg13g2_stdcell_paths.v" "$build/netlist_flat.v" \
      "$build/switching_flop_init.svh" 20 100 || fail "no random start values written for the flops without a reset"
    flop_init=(-DFLOP_INIT -I"$build")
  fi

  # Compile the bench with the cell models and the SRAM model
  echo "compiling the bench on the netlist"
  if ! iverilog -g2012 -gspecify -Tmax "${annotate[@]}" "${flop_init[@]}" -DCORE_CLK_NET="dut.$net" \
      -o "$build/switching_tb.vvp" tests/switching/switching_tb.sv "$build/netlist_flat.v" \
      "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$build/sg13g2_stdcell_paths.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/compile.log" 2>&1; then
    grep -v -e "Timing checks are not supported" "$build/compile.log" | head -n 5
    fail "compile failed, see $build/compile.log"
  fi

  # Run it
  # The SRAM's read path is one bus-wide path, for which Icarus applies the delay of bit 0 to every bit.
  delays=$([ "$sdf" = none ] && echo "1 ns flop outputs" || echo delays)
  if [ ${#seeds[@]} -eq 0 ]; then
    echo "running on the netlist with $delays, log in $log"
    timeout $((limit * 60)) stdbuf -oL vvp -n "$build/switching_tb.vvp" "${plusargs[@]}" +core_net="$net" 2>&1 \
      | grep --line-buffered -v -e "^SDF WARNING" -e "multi-bit module path delays" -e "using the LSB delay" | tee "$log"
    code=${PIPESTATUS[0]}
    logs=("$log")
  else

    # Run the seeds side by side
    logs=()
    for seed_value in "${seeds[@]}"; do
      while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
      done
      log=$build/switching_${target}_seed_$seed_value.log
      logs+=("$log")
      rm -f "$log" "$log.status"
      echo "running on the netlist with $delays and start values from seed $seed_value, log in $log"
      (
        timeout $((limit * 60)) stdbuf -oL vvp -n "$build/switching_tb.vvp" "${plusargs[@]}" +core_net="$net" \
          +flop_init_seed="$seed_value" +flop_init_list="$build/start_values_seed_$seed_value.txt" 2>&1 \
          | grep --line-buffered -v -e "^SDF WARNING" -e "multi-bit module path delays" -e "using the LSB delay" > "$log"
        echo "${PIPESTATUS[0]}" > "$log.status"
      ) &
    done
    wait

    # Report each seed
    code=0
    for log in "${logs[@]}"; do
      status=$(cat "$log.status" 2>/dev/null || echo none)
      echo "$(basename "$log"): simulator exit status $status"
      grep -m 1 "^start values from seed" "$log"
      grep -m 5 "^ERROR" "$log"
      grep -e "^shortest core_clk" -e "^bins:" -e "^SWITCHING" "$log"
      [ "$status" = 0 ] || code=1
    done
  fi

  # Every SDF entry must land on the netlist
  for log in "${logs[@]}"; do
    errors=$(grep -c "^SDF ERROR" "$log")
    if [ "$errors" -gt 0 ]; then
      echo "$errors SDF entries were not annotated"
      code=1
    fi
  done
fi

minutes=$(( ($(date +%s) - start) / 60 ))
seconds=$(( ($(date +%s) - start) % 60 ))
echo "wall time ${minutes} min ${seconds} s"
if [ "$code" -ne 0 ]; then
  fail "simulator exit status $code"
fi
for log in "${logs[@]}"; do
  if [ "$(grep -E '^SWITCHING (PASS|FAIL)' "$log" | tail -n 1)" != "SWITCHING PASS" ]; then
    fail "the bench did not pass"
  fi
done
echo "SWITCHING PASS"
