#!/usr/bin/env bash
# Base layers after a metal-only change

set -u
cd "$(dirname "$0")/../.."

before=${BEFORE_GDS:-build/spares/results/ihp-sg13g2/cuesta_jta/eco/6_final.gds}
after=${AFTER_GDS:-build/metal_eco/results/ihp-sg13g2/cuesta_jta/metal_eco/6_final.gds}
out=${OUT:-build/metal_eco/check}
limit=${XOR_TIMEOUT:-1800}
mkdir -p "$out"
log=$out/base_layers.log

# Compare every layer below the metal stack, and the placements
echo "base layers: $before against $after, time-out $limit s"
timeout "$limit" "${PYTHON_EXE:-python3}" -u tests/metal_eco/base_layers.py "$before" "$after" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  echo "base layers: timed out after $limit s" | tee -a "$log"
fi
if [ "$status" -eq 0 ] && grep -q "^base layers: PASS$" "$log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "base layers: failed (exit $status), see $log"
echo "0 passed, 1 failed"
exit 1
