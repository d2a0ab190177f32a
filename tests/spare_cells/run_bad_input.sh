#!/usr/bin/env bash
# Spare cell check on damaged databases

set -u
cd "$(dirname "$0")/../.."

database=${DB:-build/spares/results/ihp-sg13g2/cuesta_jta/eco/6_final.odb}
bad=${OUT:-build/spare_cells}/bad_input
rm -rf "$bad"
mkdir -p "$bad"
caught=0
missed=0

# Pass the database as it is
echo "spare cells bad input: the database as it is must pass"
if ! DB=$database OUT=$bad/good tests/spare_cells/run.sh > "$bad/good.log" 2>&1; then
  tail -n 5 "$bad/good.log"
  echo "spare cells bad input: the undamaged database $database fails, so the damaged ones prove nothing"
  echo "0 caught, 1 missed"
  exit 1
fi

# Run the check and expect the named fault
expect_caught() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$bad/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && [ "$(tail -n 1 "$bad/$name.log")" = "SPARE CELLS FAIL" ] \
      && grep -q -e "$pattern" "$bad/$name.log"; then
    echo "  CAUGHT $(grep -m 1 -e "$pattern" "$bad/$name.log")"
    caught=$((caught + 1))
  else
    echo "  MISSED (exit $status), see $bad/$name.log"
    missed=$((missed + 1))
  fi
}

# Damage one copy and check it
expect_damage() {
  local name=$1 pattern=$2
  local copy=$bad/$name.odb
  echo "spare cells bad input: $name"
  if ! DAMAGE_IN=$database DAMAGE_OUT=$copy DAMAGE_CASE=$name \
      timeout 300 openroad -exit -no_init -threads 1 tests/spare_cells/damage.tcl > "$bad/${name}_damage.log" 2>&1 \
      || [ ! -f "$copy" ]; then
    tail -n 3 "$bad/${name}_damage.log"
    echo "  MISSED, the damaged copy was not written"
    missed=$((missed + 1))
    return
  fi
  grep "^DAMAGE" "$bad/${name}_damage.log" | sed 's/^/  /'
  expect_caught "$name" "$pattern" env DB="$copy" OUT="$bad/$name" tests/spare_cells/run.sh
  rm -f "$copy"
}

expect_damage cluster_removed "^spare cells fault: cluster spare_solver_2 is missing"
expect_damage input_floating "^spare cells fault: spare_solver_2_[a-z0-9_]*/[A-Z_0-9]* is floating"
expect_damage foreign_tie "^spare cells fault: spare_engine_1_.* is tied by spare_ahb_1_tie_1, not by a tie cell of spare_engine_1"
expect_damage tie_overloaded "^spare cells fault: tie net spare_syndrome_1_tie_1_net .* has 9 loads, more than 8"
expect_damage output_used "^spare cells fault: spare_chien_1_.* is not open, it drives net damage_net"
expect_damage not_fixed "^spare cells fault: spare_fifo_1_.* is FIRM, not LOCKED or FIXED"
expect_damage tiehi_as_tie \
  "^spare cells fault: spare_lower_left_2_.* is tied by spare_lower_left_2_tiehi_[0-9]*, not by a tie cell of spare_lower_left_2"
expect_damage tiehi_missing "^spare cells fault: cluster spare_upper_right_2 holds 0 tiehi, the kit 1"
expect_damage touchable "^spare cells fault: spare_burst_1_tie_1 is not do-not-touch"

# Drop a setting and the database
echo "spare cells bad input: kit_unset"
expect_caught kit_unset "^spare cells: SPARE_KIT is not set" \
  env -u SPARE_KIT DB="$database" OUT="$bad/kit_unset" tests/spare_cells/run.sh
echo "spare cells bad input: room_points_odd"
expect_caught room_points_odd "^spare cells: SPARE_ROOM_POINTS is not a list of name, x and y triples" \
  env SPARE_ROOM_POINTS="spare_solver_1 639.8" DB="$database" OUT="$bad/room_points_odd" tests/spare_cells/run.sh
echo "spare cells bad input: database_missing"
expect_caught database_missing "^spare cells: database .* not found" \
  env DB="$bad/missing.odb" OUT="$bad/database_missing" tests/spare_cells/run.sh

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
