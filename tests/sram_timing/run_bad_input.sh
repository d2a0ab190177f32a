#!/usr/bin/env bash
# SRAM wrapper timing run on bad inputs

set -u
cd "$(dirname "$0")/../.."

bad=build/sram_timing/bad
mkdir -p "$bad"
caught=0
missed=0

# Run one bad input and expect the named failure
# A build failure or a missing file also ends in FAIL, so the run counts as caught only when the bench itself
# reports the failure that the bad input should cause.
expect_fail() {
  local name=$1
  local pattern=$2
  local log=$bad/$name.out
  shift 2
  echo "bad input $name"
  env "$@" SRAM_TIMING_BUILD="$bad/$name" tests/sram_timing/run.sh > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q "^SRAM TIMING FAIL" "$log" && grep -q -e "$pattern" "$log" \
      && ! grep -q -e "build failed" -e "replaces no file" -e "^missing " "$log"; then
    echo "  FAIL as expected: $(grep -m 1 -e "$pattern" "$log")"
    caught=$((caught + 1))
  else
    echo "  not caught (exit $code), see $log"
    tail -n 5 "$log"
    missed=$((missed + 1))
  fi
}

# Make the bench expect one cycle less
expect_fail short_by_one "head write 203 cycles after its last beat, 202 expected" DEFINES="-DSHORT_BY=1"

# Add a register between the syndrome unit and the solver
copy=$bad/register/cuesta_decoder.sv
mkdir -p "$(dirname "$copy")"
awk '
  /^  cuesta_key_solver #\(/ {
    print "  logic             syndrome_done_late;"
    print "  logic [29:0][9:0] syndromes_late;"
    print "  logic             syndrome_code_late;"
    print "  logic [5:0]       syndrome_bin_late;"
    print ""
    print "  always_ff @(posedge clk or negedge rst_n) begin"
    print "    if (!rst_n) begin"
    print "      syndrome_done_late <= 1'\''b0;"
    print "    end else begin"
    print "      syndrome_done_late <= syndrome_done;"
    print "    end"
    print "  end"
    print ""
    print "  always_ff @(posedge clk) begin"
    print "    syndromes_late <= syndromes;"
    print "    syndrome_code_late <= syndrome_code;"
    print "    syndrome_bin_late <= syndrome_bin;"
    print "  end"
    print ""
  }
  /^    \.load  / { sub(/\(syndrome_done\)/, "(syndrome_done_late)") }
  /^    \.syndromes  / && solver { sub(/\(syndromes\)/, "(syndromes_late)") }
  /^    \.load_code / { sub(/\(syndrome_code\)/, "(syndrome_code_late)") }
  /^    \.load_bin / { sub(/\(syndrome_bin\)/, "(syndrome_bin_late)") }
  /^  cuesta_key_solver #\(/ { solver = 1 }
  { print }
' rtl/cuesta_decoder.sv > "$copy"
if [ "$(grep -c "_late)" "$copy")" -ne 4 ]; then
  echo "  the register was not added to $copy"
  missed=$((missed + 1))
else
  expect_fail register "head write 204 cycles after its last beat, 203 expected" SUBSTITUTE="$copy"
fi

# Make the Chien search one cycle slower per codeword
copy=$bad/slow_search/cuesta_chien_search.sv
mkdir -p "$(dirname "$copy")"
sed "s/(code ? 8'd130 : 8'd134)/(code ? 8'd131 : 8'd135)/" rtl/cuesta_chien_search.sv > "$copy"
if cmp -s "$copy" rtl/cuesta_chien_search.sv; then
  echo "  the search length was not changed in $copy"
  missed=$((missed + 1))
else
  expect_fail slow_search "mean spacing above 136 cycles" SUBSTITUTE="$copy"
fi

echo "$caught bad inputs caught, $missed missed"
[ $missed -eq 0 ]
