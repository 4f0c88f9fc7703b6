#!/bin/bash
# Rebuilds the chip from the RTL to the finished GDS, then runs the sign-off command and the project's own checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_log
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff_log/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
    return 0
  fi
  failed=$((failed + 1))
  failures+=("$name")
  echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
  tail -n 25 "$log" | sed 's/^/      /'
  return 1
}

# LAYOUT
# Synthesis to detailed routing, then fill and seal ring. The ECO stage runs
# on the routed database and writes the eco variant, which the sign-off run
# and the own checks read. Should the ECO stage fail, they read the base
# variant instead, and the run fails on the eco step.
step layout make -f flow/flow.mk NUM_CORES="${NUM_CORES:-8}" gds
variant=base
if step eco make -f flow/flow.mk NUM_CORES="${NUM_CORES:-8}" eco; then
  variant=eco
fi
results=build/flow/results/ihp-sg13g2/ruffe_c2c/$variant
echo "sign-off and own checks read the $variant variant"

# SIGN-OFF COMMAND
# The verdict is printed whatever it is. Only SIGNOFF PASS signs off, and an
# OPEN verdict lists its misses in signoff/pending.
step signoff_run bash -c "signoff run signoff/ruffe_c2c.toml -D variant=$variant ${SIGNOFF_ARGS:-} | tee build/signoff_log/verdict.txt; tail -n 1 build/signoff_log/verdict.txt | grep -Eq '^SIGNOFF (PASS|OPEN)'"

# OWN CHECKS ON THE FINAL LAYOUT
step gate_scan_reset make gate NETLIST="$results/6_final.v"
step gate_negative make gate-negative NETLIST="$results/6_final.v"
step layout_checks make check-final CHECKS_RESULTS="$PWD/$results"
step layout_negative make check-final-negative CHECKS_RESULTS="$PWD/$results"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
