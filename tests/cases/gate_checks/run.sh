#!/bin/sh
set -u
cases=tests/cases/gate_checks
python=${GATE_PYTHON:-python3}
netlist=${GATE_NETLIST:?GATE_NETLIST must name the netlist to damage}
work=${GATE_NEGATIVE_WORK:-build/gate/negative}
mkdir -p "$work"
rm -f "$work"/*.status
missed=0

damage() {
  if ! $python $cases/damage.py "$1" "$netlist" "$work/$1.v" > "$work/$1.damage.log" 2>&1; then
    echo "NOT CAUGHT $1: the damage was not applied ($(tail -n 1 "$work/$1.damage.log"))"
    missed=$((missed + 1))
  fi
}

check() {
  name=$1
  shift
  $python tests/gate/gate_sim.py "$@" --work "$work/$name" > "$work/$name.log" 2>&1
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

# SCAN SHIFT CASES
# The two long simulations run side by side while the short cases go on.
damage cut_chain
damage skip_flop
check cut_chain scan --netlist "$work/cut_chain.v" &
check skip_flop scan --netlist "$work/skip_flop.v" &

# RESET CASES
damage unreset_sync
damage missing_model
damage truncated
check unreset_sync reset --netlist "$work/unreset_sync.v"
check missing_model reset --netlist "$work/missing_model.v"
check truncated reset --netlist "$work/truncated.v"
check time_out reset --netlist "$netlist" --timeout 1
check missing_netlist reset --netlist "$work/absent.v"
wait

expect_failure cut_chain "input sequence not found on ofs_data"
expect_failure skip_flop "chain lengths add up to"
expect_failure truncated "compile failed"
expect_failure unreset_sync "X or Z after reset"
expect_failure missing_model "no simulation model for sg13g2_nand2_3"
expect_failure time_out "simulation timed out"
expect_failure missing_netlist "netlist .* not found"

if [ "$missed" -ne 0 ]; then
  echo "GATE NEGATIVE FAIL: $missed cases not caught"
  exit 1
fi
echo "GATE NEGATIVE PASS: 7 cases caught"
