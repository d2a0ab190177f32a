#!/usr/bin/env bash
# Rebuilt base database of a release

set -u
cd "$(dirname "$0")/../.."

def=${BASE_DEF:-build/spares/results/ihp-sg13g2/cuesta_jta/eco/6_final.def}
sums=${BASE_SUMS:-eco/uncorrectable/release_1_3_final_def.sha256}

# Read the released checksum
if [ ! -f "$sums" ]; then
  echo "release base: $sums not found"
  echo "0 passed, 1 failed"
  exit 1
fi
expected=$(grep -v '^#' "$sums" | awk 'NF { print $1; exit }')
if ! [[ "$expected" =~ ^[0-9a-f]{64}$ ]]; then
  echo "release base: no SHA-256 in $sums"
  echo "0 passed, 1 failed"
  exit 1
fi

# Compare the rebuilt final DEF
if [ ! -f "$def" ]; then
  echo "release base: $def not found"
  echo "0 passed, 1 failed"
  exit 1
fi
actual=$(sha256sum "$def" | awk '{ print $1 }')
echo "release base: $def"
echo "release base: SHA-256 $actual, released $expected"
if [ "$actual" = "$expected" ]; then
  echo "release base: the rebuilt database equals the released one"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "release base: the rebuilt database differs from the released one"
echo "0 passed, 1 failed"
exit 1
