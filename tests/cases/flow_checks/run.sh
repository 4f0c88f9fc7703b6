#!/bin/sh
set -u
cases=tests/cases/flow_checks
work=${FLOW_NEGATIVE_WORK:-build/flow/negative}
mkdir -p "$work"
missed=0

expect_failure() {
  name=$1
  message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "NOT CAUGHT $name: the check passed"
    missed=$((missed + 1))
  elif grep -q "$message" "$work/$name.log"; then
    echo "caught $name: $(grep -m1 "$message" "$work/$name.log")"
  else
    echo "NOT CAUGHT $name: the check failed without '$message' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

damage() {
  DAMAGE=$1 DAMAGED_ODB=$work/$1.odb $FLOW_OPENROAD $cases/damage.tcl > "$work/$1.damage.log" 2>&1
}

# DATABASE CASES
damage rotated_macro
expect_failure rotated_macro "has orientation R180" \
  openroad -python -exit flow/check_floorplan.py "$work/rotated_macro.odb"
damage overlapping_macro
expect_failure overlapping_macro "overlaps" \
  env FLOW_ODB="$work/overlapping_macro.odb" $FLOW_OPENROAD flow/check_flow.tcl
damage open_supply
expect_failure open_supply "supply pins are not connected" \
  env FLOW_ODB="$work/open_supply.odb" $FLOW_OPENROAD flow/check_flow.tcl

# CONSTRAINT CASES
expect_failure unmatched_name "1 unmatched names" \
  env CHECK_SDC=$cases/unmatched.sdc $FLOW_OPENROAD flow/check_sdc.tcl
expect_failure unconstrained_endpoint "unconstrained endpoint" \
  env CHECK_SDC=$cases/unconstrained.sdc $FLOW_OPENROAD flow/check_sdc.tcl

if [ "$missed" -ne 0 ]; then
  echo "NEGATIVE CHECKS FAIL: $missed cases not caught"
  exit 1
fi
echo "NEGATIVE CHECKS PASS"
