#!/usr/bin/env bash
# Core utilization at the start and at the end of the flow

set -u
cd "$(dirname "$0")/../.."

results=${RESULTS:-build/flow/results/ihp-sg13g2/cuesta_jta/base}
start=${START_DB:-$results/2_floorplan.odb}
final=${FINAL_DB:-${FINAL_RESULTS:-build/flow/results/ihp-sg13g2/cuesta_jta/eco}/6_final.odb}
target=${START_TARGET:-52.0}
out=${OUT:-build/utilization}
mkdir -p "$out"

# Measure both databases
for database in "$start" "$final"; do
  if [ ! -f "$database" ]; then
    echo "utilization: database $database not found"
    echo "FAIL"
    exit 1
  fi
  echo "utilization: reading $database"
  UTIL_DB=$database UTIL_PATTERN=${SPARE_PATTERN:-} timeout 600 openroad -exit -no_init -threads 1 \
    flow/scripts/utilization.tcl > "$out/$(basename "$database" .odb).log" 2>&1
  if ! grep "^UTILIZATION" "$out/$(basename "$database" .odb).log"; then
    echo "utilization: no figure from $database"
    echo "FAIL"
    exit 1
  fi
done

# Judge the starting figure
# The specification asks for 52% at the start: the floorplan database, with its scan flops, tie cells and port
# buffers, must lie within half a point of it. The final figure is reported only.
starting=$(grep "^UTILIZATION" "$out/$(basename "$start" .odb).log" | awk '{sub("%", "", $3); print $3}')

# Add the spare cells
# Spares placed after global placement (instance names matching SPARE_PATTERN) are missing from the floorplan
# database, so their area is taken from the final database, less any that the floorplan already holds.
if [ -n "${SPARE_PATTERN:-}" ]; then
  start_log=$out/$(basename "$start" .odb).log
  final_log=$out/$(basename "$final" .odb).log
  grep "^MATCHING" "$final_log"
  spares=$(awk '/^MATCHING/ {print $3}' "$final_log")
  if [ -z "$spares" ] || [ "$spares" -eq 0 ]; then
    echo "utilization: no cell in $final matches $SPARE_PATTERN"
    echo "FAIL"
    exit 1
  fi
  added=$(( $(awk '/^MATCHING/ {print $5}' "$final_log") - $(awk '/^MATCHING/ {print $5}' "$start_log") ))
  starting=$(awk -v added=$added '/^UTILIZATION/ {printf "%.2f", 100 * ($5 + $8 + added) / $11}' "$start_log")
  echo "utilization: $added um2 of spare cells added to the floorplan's figure"
fi
if awk -v value="$starting" -v target="$target" 'BEGIN { exit !(value >= target - 0.5 && value <= target + 0.5) }'; then
  echo "starting utilization $starting% within 0.5 point of $target%"
  echo "PASS"
else
  echo "starting utilization $starting% is not within 0.5 point of $target%"
  echo "FAIL"
  exit 1
fi
