#!/usr/bin/env bash
# Flow check on deliberately bad inputs
#
# Each case must make the flow check fail with its own message.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
good=${FLOW_CASES_ODB:-$root/build/flow/results/asap7/hht_stage/base/3_3_place_gp.odb}
scratch=$(mktemp -d /tmp/flow_cases.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
failed=0
passed=0

# Run the flow check on a database and constraints, and expect a message.
expect_failure() {
  local name=$1 odb=$2 sdc=$3 message=$4
  echo "case $name: running the flow check"
  if make -C "$root" --no-print-directory flow-check NUM_CORES="${NUM_CORES:-2}" \
      FLOW_CHECK_ODB="$odb" FLOW_CHECK_SDC="$sdc" >"$scratch/$name.log" 2>&1; then
    echo "case $name: FAIL, the check passed"
    failed=$((failed + 1))
  elif grep -q "$message" "$scratch/$name.log"; then
    echo "case $name: ok, failed with: $(grep -m1 "$message" "$scratch/$name.log")"
    passed=$((passed + 1))
  else
    echo "case $name: FAIL, the check failed without '$message'"
    tail -20 "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# Write a bad database from the good one with a case script.
make_case() {
  local script=$1 out=$2
  CASE_IN=$good CASE_OUT=$out openroad -no_init -no_splash -exit "$root/tests/cases/$script" >"$out.log" 2>&1
}

sdc=$root/constraints/hht_stage.func.sdc
expect_failure unmatched_constraint "$good" "$root/tests/cases/flow_unmatched_constraint.sdc" "FAIL: .*matches nothing"
expect_failure unconstrained_ports "$good" "$root/tests/cases/flow_unconstrained_ports.sdc" "FAIL: [0-9]* unconstrained endpoints"
make_case flow_macro_off_track.tcl "$scratch/macro_off_track.odb"
expect_failure macro_off_track "$scratch/macro_off_track.odb" "$sdc" "FAIL: .*off the M4 tracks"
make_case flow_sram_supply_open.tcl "$scratch/sram_supply_open.odb"
expect_failure sram_supply_open "$scratch/sram_supply_open.odb" "$sdc" "FAIL: supply VDD"

# the floorplan check on a bank turned the wrong way
make_case floorplan_flipped_bank.tcl "$scratch/flipped_bank.odb"
echo "case flipped_bank: running the floorplan check"
if python3 "$root/scripts/check_floorplan.py" --config "$root/flow/hht_stage/config.mk" \
    --odb "$scratch/flipped_bank.odb" --global-placement >"$scratch/flipped_bank.log" 2>&1; then
  echo "case flipped_bank: FAIL, the check passed"
  failed=$((failed + 1))
elif grep -q "FAIL  bank 5 R0" "$scratch/flipped_bank.log"; then
  echo "case flipped_bank: ok, failed with: $(grep -m1 "FAIL  bank 5" "$scratch/flipped_bank.log")"
  passed=$((passed + 1))
else
  echo "case flipped_bank: FAIL, the check failed for another reason"
  cat "$scratch/flipped_bank.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
