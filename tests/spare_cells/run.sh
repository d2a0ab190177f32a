#!/usr/bin/env bash
# Spare cells of release 1.3

set -u
cd "$(dirname "$0")/../.."

database=${DB:-build/spares/results/ihp-sg13g2/cuesta_jta/eco/6_final.odb}
out=${OUT:-build/spare_cells}
log=$out/spare_cells.log
limit=300
mkdir -p "$out"

if [ ! -f "$database" ]; then
  echo "spare cells: database $database not found"
  echo "SPARE CELLS FAIL"
  exit 1
fi

# Check the database
# The tool's banner is left in the log, and its own result line is held back so that the line below is the last.
echo "spare cells: checking $database"
SPARES_DB=$database timeout $limit openroad -exit -no_init -threads 1 tests/spare_cells/spare_cells.tcl 2>&1 \
  | tee "$log" | sed -u -n '/^spare cells\|^cluster \|^type \|^group /,$p' | grep --line-buffered -v '^SPARE CELLS '
status=${PIPESTATUS[0]}

# Judge the result
result=$(grep '^SPARE CELLS \(PASS\|FAIL\)$' "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "$result" = "SPARE CELLS PASS" ] && grep -q '^type ' "$log" && grep -q '^group ' "$log" \
    && grep -q '^room for a spare flop' "$log"; then
  echo "SPARE CELLS PASS"
  exit 0
fi
if [ $status -eq 124 ]; then
  echo "spare cells: OpenROAD timed out after $limit s"
elif [ -z "$result" ]; then
  echo "spare cells: no result from OpenROAD (exit $status), the log ends:"
  tail -n 5 "$log" | sed 's/^/  /'
fi
echo "spare cells: see $log"
echo "SPARE CELLS FAIL"
exit 1
