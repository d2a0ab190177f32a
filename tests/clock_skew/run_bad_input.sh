#!/usr/bin/env bash
# Clock skew check on a cut fe_clk trunk

set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/clock_skew}/bad_input
rm -rf "$out"
mkdir -p "$out/constraints"

# Cut the fe_clk trunk in mode A
# The mode A constraints source their neighbours, so the whole folder is copied.
cp flow/constraints/*.sdc "$out/constraints/"
echo "set_case_analysis 0 [get_ports fe_clk]" >> "$out/constraints/cuesta_jta_mode_a.sdc"
echo "clock skew bad input: mode_a at the slow corner with fe_clk held at 0"

# Run the check, which must fail on the trunk
OUT=$out SKEW_CONSTRAINTS=$out/constraints SKEW_MODES=mode_a SKEW_CORNERS=slow tests/clock_skew/run.sh
status=$?
log=$out/mode_a_slow.log
if [ $status -ne 0 ] && grep -q "^SKEW FAIL mode_a slow trunk fe_clk" "$log" \
  && grep -q "^SKEW RESULT FAIL mode_a slow" "$log"; then
  echo "clock skew bad input: failed as expected"
  exit 0
fi
echo "clock skew bad input: the check did not fail on the cut trunk (exit $status), see $log"
exit 1
