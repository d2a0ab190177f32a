#!/usr/bin/env bash
# Rebuilt base database of a release, bad input

set -u
cd "$(dirname "$0")/../.."

def=${BASE_DEF:-build/spares/results/ihp-sg13g2/cuesta_jta/eco/6_final.def}
out=${OUT:-build/release_base}
mkdir -p "$out"

# Move one component in a copy of the DEF
bad=$out/moved_component.def
sed -E '0,/ \+ (PLACED|FIXED) \( [0-9]+/s//&0/' "$def" > "$bad"
if cmp -s "$def" "$bad" || [ "$(wc -l < "$def")" -ne "$(wc -l < "$bad")" ]; then
  echo "release base bad input: no component could be moved in $def"
  exit 1
fi
diff "$def" "$bad" | grep '^>' | head -n 1

# The check must fail on it
if BASE_DEF=$bad tests/release_base/run.sh > "$out/bad_input.log" 2>&1; then
  echo "release base bad input: the check passed a moved component, see $out/bad_input.log"
  exit 1
fi
grep "differs" "$out/bad_input.log"
echo "release base bad input: caught"
