#!/usr/bin/env bash
# Own sign-off checks on the routed design

set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/own_checks}

# Judge the results in OUT against the pending list
# Usage: run_own_checks.sh --verdict TAG CHECK... A failed check is open when signoff/pending (or PENDING) has the
# row CHECK_TAG, for example utilization_gated. A check whose log reports items (FAIL item: detail) is open only when
# its row quotes every failed item's line, so that a new miss of a listed check still fails. A check without a
# result did not run, and fails whatever is listed. As in sign-off, a row under which nothing fails must be removed,
# so it fails too.
verdict() {
  local tag=$1
  shift
  local pending=${PENDING:-signoff/pending}
  local -A reasons=()
  local -a open=() failed=()
  local passed=0 key reason check result detail item unlisted

  if [ ! -f "$pending" ]; then
    echo "OWN CHECKS FAIL $tag: pending list $pending not found"
    return 1
  fi
  while read -r key reason; do
    case "$key" in
      "" | "#"* | *:*) ;;
      *_"$tag") reasons[$key]=$reason ;;
    esac
  done < "$pending"

  echo "own checks of $tag in $out, pending rows from $pending"
  for check in "$@"; do
    key=${check}_$tag
    result=$(head -n 1 "$out/$check.result" 2>/dev/null)
    detail=$(grep -v -E '^\s*$|^[A-Z -]*(PASS|FAIL)$' "$out/$check.log" 2>/dev/null | tail -n 1)
    detail=${detail:-${result#FAIL }}
    case "$result" in
      PASS)
        printf 'PASS  %-12s see %s\n' "$check" "$out/$check.log"
        passed=$((passed + 1))
        if [ -n "${reasons[$key]+listed}" ]; then
          printf 'FAIL  %-12s nothing fails under the pending row %s: remove the row\n' pending "$key"
          failed+=("pending")
        fi
        ;;
      FAIL*)
        unlisted=""
        if [ -n "${reasons[$key]+listed}" ]; then
          while IFS= read -r item; do
            if [[ "${reasons[$key]}" != *"$item"* ]]; then
              unlisted=$item
            fi
          done < <(sed -n 's/^FAIL \([^:]*: .*\)$/\1/p' "$out/$check.log" 2>/dev/null)
        fi
        if [ -n "$unlisted" ]; then
          printf 'FAIL  %-12s %s, see %s\n' "$check" "${result#FAIL }" "$out/$check.log"
          printf '        fail %s: %s [not on the pending row %s]\n' "$check" "$unlisted" "$key"
          failed+=("$check")
        elif [ -n "${reasons[$key]+listed}" ]; then
          printf 'OPEN  %-12s %s, see %s\n' "$check" "${result#FAIL }" "$out/$check.log"
          printf '        fail %s: %s [open: %s]\n' "$check" "$detail" "${reasons[$key]}"
          open+=("$check")
        else
          printf 'FAIL  %-12s %s, see %s\n' "$check" "${result#FAIL }" "$out/$check.log"
          printf '        fail %s: %s\n' "$check" "$detail"
          failed+=("$check")
        fi
        ;;
      *)
        printf 'FAIL  %-12s did not run: no result in %s\n' "$check" "$out"
        failed+=("$check")
        ;;
    esac
  done

  # Rows of this release that name no check of it
  for key in "${!reasons[@]}"; do
    if [[ " $* " != *" ${key%_"$tag"} "* ]]; then
      printf 'FAIL  %-12s the pending row %s names no own check of %s\n' pending "$key" "$tag"
      failed+=("pending")
    fi
  done

  local summary="$passed passed"
  if [ ${#failed[@]} -gt 0 ]; then
    summary+="; failed: $(echo "${failed[*]}" | tr ' ' '\n' | sort -u | paste -sd, - | sed 's/,/, /g')"
  fi
  if [ ${#open[@]} -gt 0 ]; then
    summary+="; open: $(echo "${open[*]}" | sed 's/ /, /g')"
  fi
  if [ ${#failed[@]} -gt 0 ]; then
    echo "OWN CHECKS FAIL $tag: $summary"
    return 1
  elif [ ${#open[@]} -gt 0 ]; then
    echo "OWN CHECKS OPEN $tag: $summary"
  else
    echo "OWN CHECKS PASS $tag: $summary"
  fi
}

if [ "${1:-}" = --verdict ]; then
  if [ $# -lt 3 ]; then
    echo "usage: run_own_checks.sh --verdict TAG CHECK..."
    exit 2
  fi
  shift
  verdict "$@"
  exit
fi

mkdir -p "$out"
checks=(clock_skew utilization scan_shift four_state switching sram_timing)
if [ $# -gt 0 ]; then
  checks=("$@")
fi

# Run each check, leaving its log and its result in OUT
# The switching simulation can be another script under tests/switching, named by SWITCHING_CHECK.
passed=0
failed=0
for check in "${checks[@]}"; do
  script=tests/$check/run.sh
  if [ "$check" = switching ]; then
    script=${SWITCHING_CHECK:-$script}
  fi
  log=$out/$check.log
  rm -f "$out/$check.result"
  echo "own check: $check"
  if [ ! -x "$script" ]; then
    echo "own check: $check FAIL, $script missing"
    echo "FAIL $script missing" > "$out/$check.result"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s)
  "$script" > "$log" 2>&1
  status=$?
  tail -n 3 "$log" | sed 's/^/  /'
  if [ $status -eq 0 ]; then
    echo "own check: $check PASS in $(( $(date +%s) - start )) s"
    echo PASS > "$out/$check.result"
    passed=$((passed + 1))
  else
    echo "own check: $check FAIL (exit $status) in $(( $(date +%s) - start )) s, see $log"
    echo "FAIL exit $status" > "$out/$check.result"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
