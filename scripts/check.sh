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

# PHYSICAL FLOW THROUGH GLOBAL PLACEMENT
step flow_place make place
step flow_checks make flow-checks
step signoff_early bash -c 'signoff run signoff/ruffe_c2c.toml --early "$(make -s placed-db)" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"'
step check_floorplan make check-floorplan
step check_floorplan_negative make check-floorplan-negative

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
