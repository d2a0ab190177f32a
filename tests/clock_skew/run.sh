#!/usr/bin/env bash
# Clock skew and insertion delay by mode and corner

set -u
cd "$(dirname "$0")/../.."

results=${RESULTS:-build/flow/results/ihp-sg13g2/cuesta_jta/eco}
database=${SKEW_DB:-$results/6_final.odb}
out=${OUT:-build/clock_skew}
constraints=${SKEW_CONSTRAINTS:-flow/constraints}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
mkdir -p "$out"

if [ ! -f "$database" ]; then
  echo "clock skew: database $database not found"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for mode in ${SKEW_MODES:-mode_a mode_b shift}; do
  for corner in ${SKEW_CORNERS:-slow fast}; do
    # Use the extracted parasitics when the flow wrote them
    spef=${SKEW_SPEF-}
    if [ -z "$spef" ] && [ "$(basename "$database")" = 6_final.odb ]; then
      spef=$(dirname "$database")/6_final.spef
    fi
    log="$out/${mode}_${corner}.log"
    echo "clock skew: $mode at the $corner corner"
    SKEW_DB=$database SKEW_MODE=$mode SKEW_CORNER=$corner SKEW_SPEF=$spef \
      SKEW_SDC=$constraints/cuesta_jta_${mode}.sdc \
      timeout 1200 openroad -exit -no_init -threads 4 flow/scripts/clock_skew.tcl > "$log" 2>&1
    status=$?
    grep "^SKEW" "$log"
    if [ $status -eq 0 ] && grep -q "^SKEW RESULT PASS" "$log"; then
      passed=$((passed + 1))
    else
      echo "clock skew: $mode $corner failed (exit $status), see $log"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
