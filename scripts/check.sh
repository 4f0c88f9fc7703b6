#!/bin/bash
# Runs the landing checks, the function checks beside the flow to placement, and prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
STEP_LOG=build/check
mkdir -p "$STEP_LOG"
source scripts/steps.sh

# the verdict line of a signoff run must be OPEN, PARTIAL or PASS
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# MODEL, CASES AND FUNCTION
# Each signoff run gets its own folder, since a run empties it first.
step_bg model_selftest python3 model/test_model.py
step_bg cases_current bash scripts/cases_current.sh
step_bg signoff_function signoff_step signoff/ruffe_c2c.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/function
step_bg bist_faults_rtl make bist-faults-rtl
step_bg bist_window_rtl make bist-window-rtl
step_bg eco_pick_cases make eco-pick-cases
step_bg formal make formal
step_bg topmetal2_negative make check-topmetal2-negative

# COMPACT DERIVATIVE THROUGH PLACEMENT
# The RTL synthesized and placed on the 2,600 um die, with the flow and
# floorplan checks, then the sign-off command's early checks.
compact_placed=build/compact/flow/results/ihp-sg13g2/ruffe_c2c/base/3_place.odb
step_bg compact_place bash -c "make compact-place COMPACT_NUM_CORES=4 && \
  signoff run signoff/ruffe_c2c_compact.toml --early $compact_placed --out build/signoff/compact_early \
  | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"

# PHYSICAL FLOW THROUGH PLACEMENT
# make place ends with the flow checks (legal macros, supplied cells, every
# SDC matching the design with no unconstrained endpoint) and placed timing.
placed=build/flow/results/ihp-sg13g2/ruffe_c2c/base/3_place.odb
placed_netlist=build/gate/3_place.v
if step flow_place make place NUM_CORES="${NUM_CORES:-8}"; then
  step_bg signoff_early signoff_step signoff/ruffe_c2c.toml --early "$placed" --out build/signoff/early
  step_bg check_floorplan make check-floorplan
  step_bg check_negative make check-negative

  # GATE-LEVEL SCAN AND RESET ON THE PLACED NETLIST
  if step gate_netlist make gate-stage-netlist GATE_STAGE=3_place; then
    step_bg gate_placed make gate NETLIST="$placed_netlist"
    step_bg gate_negative make gate-negative NETLIST="$placed_netlist"
  fi
else
  for name in signoff_early check_floorplan check_negative gate_netlist gate_placed gate_negative; do
    echo "skipped after flow_place failed" >"$STEP_LOG/$name.log"
    step_report "$name" 1 0
  done
fi

step_join
step_summary
