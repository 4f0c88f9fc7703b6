#!/bin/bash
# Runs the landing checks in order and prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/check
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/check/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# the verdict line of a signoff run must be OPEN, PARTIAL or PASS
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# MODEL AND CASES
step model_selftest python3 model/test_model.py
step cases_current bash scripts/cases_current.sh

# FUNCTION
step signoff_function signoff_step signoff/ruffe_c2c.toml --only lock,design,bench,mutants

# PHYSICAL FLOW THROUGH PLACEMENT
# make place ends with the flow checks (legal macros, supplied cells, every
# SDC matching the design with no unconstrained endpoint) and placed timing.
placed=build/flow/results/ihp-sg13g2/ruffe_c2c/base/3_place.odb
step flow_place make place
step signoff_early signoff_step signoff/ruffe_c2c.toml --early "$placed"
step check_floorplan make check-floorplan
step check_negative make check-negative

# GATE-LEVEL SCAN AND RESET ON THE PLACED NETLIST
placed_netlist=build/gate/3_place.v
step gate_netlist make gate-stage-netlist GATE_STAGE=3_place
step gate_placed make gate NETLIST="$placed_netlist"
step gate_negative make gate-negative NETLIST="$placed_netlist"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
