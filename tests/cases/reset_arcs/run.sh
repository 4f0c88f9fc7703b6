#!/bin/sh
set -u
work=${RESET_ARCS_WORK:-build/checks/reset_arcs/negative}
odb=${RESET_ARCS_ODB:-build/flow/results/ihp-sg13g2/ruffe_c2c/eco/6_final.odb}
parasitics=${RESET_ARCS_PARASITICS:-build/signoff/ruffe_c2c/parasitics}
mkdir -p "$work"
missed=0

# Each case runs the check in mode func at one corner.
check() {
  python3 flow/reset_arcs.py --odb "$odb" --jobs 1 --threads "${RESET_ARCS_THREADS:-4}" \
    --openroad "${OPENROAD:-openroad}" --modes func ${RESET_ARCS_ARGS:-} "$@"
}

expect_failure() {
  name=$1
  message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "NOT CAUGHT $name: the check passed"
    missed=$((missed + 1))
  elif grep -q "^RESET ARCS FAIL: .*$message" "$work/$name.log"; then
    echo "caught $name: $(grep -m1 "^RESET ARCS FAIL: " "$work/$name.log")"
  else
    echo "NOT CAUGHT $name: the check failed without '$message' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# A copy of the functional SDC with its clocks edited and a line added. The
# copy must differ, or the case would time the real constraints.
sdc_copy() {
  name=$1
  sed "$2" constraints/clocks.sdc > "$work/${name}_clocks.sdc"
  { sed "s#source constraints/clocks.sdc#source $work/${name}_clocks.sdc#" constraints/func.sdc; echo "$3"; } > "$work/$name.sdc"
  if cmp -s constraints/clocks.sdc "$work/${name}_clocks.sdc" && [ -z "$3" ]; then
    echo "case $name left the constraints unchanged"
    missed=$((missed + 1))
  fi
}

# CONSTRAINT CASES
# At 1.0 ns no assertion path into another reset domain fits the clk_core
# cycle.
sdc_copy short_period 's#-period 8.333 \[get_ports clk_core\]#-period 1.0 [get_ports clk_core]#' ""
expect_failure short_period "func slow setup: [0-9]* of [0-9]* endpoints in other reset domains below 0" \
  check --corners slow --parasitics "$parasitics" --sdc func="$work/short_period.sdc" --work "$work/short_period"

# A hold margin of 20 ns is beyond the longest assertion path.
sdc_copy hold_margin 's#-hold 0.05 \[get_clocks clk_core\]#-hold 20.0 [get_clocks clk_core]#' ""
expect_failure hold_margin "func fast hold: [0-9]* of [0-9]* endpoints in other reset domains below 0" \
  check --corners fast --parasitics "$parasitics" --sdc func="$work/hold_margin.sdc" --work "$work/hold_margin"

# A false path over the synchronizer clears hides every assertion path.
sdc_copy false_path "" "set_false_path -through [get_pins u_core.u_clkrst.u_*_rst_sync.*/RESET_B]"
expect_failure false_path "func slow setup found no assertion path" \
  check --corners slow --parasitics "$parasitics" --sdc func="$work/false_path.sdc" --work "$work/false_path"

# MISSING EXTRACTION
expect_failure missing_spef "no file $work/none/slow_1p08V_125C.spef" \
  check --corners slow --parasitics "$work/none" --work "$work/missing_spef"

if [ "$missed" -ne 0 ]; then
  echo "RESET ARCS NEGATIVE FAIL: $missed cases not caught"
  exit 1
fi
echo "RESET ARCS NEGATIVE PASS"
