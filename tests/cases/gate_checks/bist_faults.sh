#!/bin/sh
set -u
cases=tests/cases/gate_checks
python=${GATE_PYTHON:-python3}
netlist=${GATE_NETLIST:?GATE_NETLIST must name the netlist to damage}
work=${GATE_NEGATIVE_WORK:-build/gate/bist_negative}
mkdir -p "$work"
rm -f "$work"/*.status
missed=0

damage() {
  if ! $python $cases/bist_damage.py "$1" "$2" "$3" > "$work/$1.damage.log" 2>&1; then
    echo "NOT CAUGHT $1: the damage was not applied ($(tail -n 1 "$work/$1.damage.log"))"
    missed=$((missed + 1))
  fi
}

check() {
  name=$1
  shift
  $python tests/gate/bist_faults.py "$@" --work "$work/$name" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

expect_failure() {
  name=$1
  message=$2
  status=$(cat "$work/$name.status" 2>/dev/null || echo none)
  if [ "$status" = 0 ]; then
    echo "NOT CAUGHT $name: the check passed"
    missed=$((missed + 1))
  elif grep -q "$message" "$work/$name.log"; then
    echo "caught $name: $(grep -m1 "$message" "$work/$name.log")"
  else
    echo "NOT CAUGHT $name: the check failed without '$message' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# GATE-LEVEL CASES
# Each case runs only the macros it damages, and the two simulations run side by side.
damage flag_lost "$netlist" "$work/flag_lost.v"
damage pads_swapped "$netlist" "$work/pads_swapped.v"
damage missing_macro "$netlist" "$work/missing_macro.v"
check flag_lost gate --netlist "$work/flag_lost.v" --runs b &
check pads_swapped gate --netlist "$work/pads_swapped.v" --runs 45 &
wait
check missing_macro gate --netlist "$work/missing_macro.v" --runs 9
check time_out gate --netlist "$netlist" --runs 0 --timeout 1

# RTL CASE
mkdir -p "$work/rtl_flag_lost.src"
damage rtl_flag_lost rtl/c2c_sram_512x64.sv "$work/rtl_flag_lost.src/c2c_sram_512x64.sv"
check rtl_flag_lost rtl --rtl-replace "$work/rtl_flag_lost.src/c2c_sram_512x64.sv" --runs 7 --jobs 2

expect_failure flag_lost "bist_fail 000, expected 800"
expect_failure pads_swapped "bist_fail 020, expected 010"
expect_failure missing_macro "macro not in the netlist: u_core.u_density.u_lut.u_macro"
expect_failure time_out "simulation timed out"
expect_failure rtl_flag_lost "bist_fail 000, expected 080"

if [ "$missed" -ne 0 ]; then
  echo "BIST FAULTS NEGATIVE FAIL: $missed cases not caught"
  exit 1
fi
echo "BIST FAULTS NEGATIVE PASS: 5 cases caught"
