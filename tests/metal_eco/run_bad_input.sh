#!/usr/bin/env bash
# Base layer check on a moved cell

set -u
cd "$(dirname "$0")/../.."

before=${BEFORE_GDS:-build/spares/results/ihp-sg13g2/cuesta_jta/eco/6_final.gds}
after=${AFTER_GDS:-build/metal_eco/results/ihp-sg13g2/cuesta_jta/metal_eco/6_final.gds}
out=${OUT:-build/metal_eco/check}/bad_input
rm -rf "$out"
mkdir -p "$out"

# Move one delay cell of the changed layout by one site
echo "base layers bad input: one sg13g2_dlygate4sd3_1 of $after moved by one site"
if ! "${PYTHON_EXE:-python3}" tests/metal_eco/damage.py "$after" "$out/moved.gds" sg13g2_dlygate4sd3_1; then
  echo "base layers bad input: the moved layout could not be written"
  exit 1
fi

# Run the check, which must fail on the cell and on its active area
OUT=$out BEFORE_GDS=$before AFTER_GDS=$out/moved.gds tests/metal_eco/run.sh
status=$?
log=$out/base_layers.log
if [ $status -ne 0 ] && grep -q "^base layers: FAIL$" "$log" \
  && grep -q "^base layers: placements .* 1 missing, 1 added" "$log" \
  && grep -q "^base layers: Activ.drawing 1/0: [1-9]" "$log"; then
  echo "base layers bad input: failed as expected"
  exit 0
fi
echo "base layers bad input: the check did not fail on the moved cell (exit $status), see $log"
exit 1
