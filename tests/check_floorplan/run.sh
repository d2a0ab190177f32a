#!/usr/bin/env bash
# Floorplan check on a release's placement

set -u
cd "$(dirname "$0")/../.."

make=${MAKE:-make}
release=${CHECK_RELEASE:?}
out=${OUT:-build/check_floorplan}
log=$out/check_floorplan_$release.log
mkdir -p "$out"

# Run the check with the release flow's settings
echo "check_floorplan: make check-floorplan-$release, log $log"
"$make" --no-print-directory "check-floorplan-$release" > "$log" 2>&1
status=$?
grep -E '^(Settings|Database): |^(PASS|FAIL|INFO) ' "$log"

# Judge the items
# The check ends on its count line, so a run without one did not finish.
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
items=$(sed -n 's/^FAIL \([^:]*\): .*/\1/p' "$log" | paste -sd, - | sed 's/,/, /g')
if [ -z "$count" ]; then
  echo "check_floorplan: no item count from release $release (exit $status)"
  echo "FAIL"
  exit 1
fi
if [ $status -eq 0 ] && [[ $count == *" 0 failed" ]]; then
  echo "check_floorplan: release $release, $count"
  echo "PASS"
else
  echo "check_floorplan: release $release, $count (exit $status), failed: ${items:-none reported}"
  echo "FAIL"
  exit 1
fi
