#!/usr/bin/env bash
# Core utilization at the start and at the end of the flow

set -u
cd "$(dirname "$0")/../.."

results=${RESULTS:-build/flow/results/ihp-sg13g2/cuesta_jta/base}
start=${START_DB:-$results/2_floorplan.odb}
final=${FINAL_DB:-$results/6_final.odb}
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
  UTIL_DB=$database timeout 600 openroad -exit -no_init -threads 1 flow/scripts/utilization.tcl \
    > "$out/$(basename "$database" .odb).log" 2>&1
  if ! grep "^UTILIZATION" "$out/$(basename "$database" .odb).log"; then
    echo "utilization: no figure from $database"
    echo "FAIL"
    exit 1
  fi
done

# Judge the starting figure
# The core is sized for 52% from the synthesized netlist with every flop at scan size. The floorplan then adds
# tie cells and port buffers, so its database is allowed 2 points either side. The final figure is reported only.
starting=$(grep "^UTILIZATION" "$out/$(basename "$start" .odb).log" | awk '{sub("%", "", $3); print $3}')
if awk -v value="$starting" -v target="$target" 'BEGIN { exit !(value >= target - 2.0 && value <= target + 2.0) }'; then
  echo "starting utilization $starting% within 2 points of $target%"
  echo "PASS"
else
  echo "starting utilization $starting% is not within 2 points of $target%"
  echo "FAIL"
  exit 1
fi
