#!/usr/bin/env bash
# Proof that u_bins.idle needs no '!search_busy' term
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
work=${WORK:-$root/build/mutant_proofs}
mkdir -p "$work"

if ! command -v sby > /dev/null; then
  echo "FAIL sby is not installed"
  exit 1
fi

# Write and run one proof; the reversed property must fail
prove() {
  local name=$1 define=$2 expected=$3
  cat > "$work/$name.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang $define cuesta_gf_pkg.sv cuesta_chien_search.sv search_busy.sv --top search_busy_proof
prep -top search_busy_proof
async2sync

[files]
$rtl/cuesta_gf_pkg.sv
$rtl/cuesta_chien_search.sv
$root/tests/mutant_proofs/search_busy.sv
SBY
  echo "Proving $name"
  (cd "$work" && timeout 600 sby -f "$name.sby" > "$name.log" 2>&1)
  local status
  status=$(cut -d' ' -f1 "$work/$name/status" 2>/dev/null)
  if [[ "$status" == "$expected" ]]; then
    echo "PASS $name: $status as expected"
    return 0
  fi
  echo "FAIL $name: ${status:-no status} where $expected was expected, see $work/$name.log"
  return 1
}

failed=0
prove busy_implies_valid "" PASS || failed=$((failed + 1))
prove reversed "-DREVERSED" FAIL || failed=$((failed + 1))
echo "$((2 - failed)) passed, $failed failed"
(( failed == 0 ))
