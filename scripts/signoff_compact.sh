#!/bin/bash
# The compact derivative from a clean checkout: the chip's RTL synthesized
# and laid out on the 2,600 um die to the filled GDS with the ECO stage, the
# sign-off command on it and the project's own checks side by side, then its
# hand-off views, pinout and checklist.
set -u
cd "$(dirname "$0")/.."
STEP_LOG=build/compact/signoff_log
mkdir -p "$STEP_LOG"
source scripts/steps.sh
cores=${NUM_CORES:-8}
final=build/compact/flow/results/ihp-sg13g2/ruffe_c2c/eco

# LAYOUT
step layout make compact-gds COMPACT_NUM_CORES="$cores"
step eco make compact-eco COMPACT_NUM_CORES="$cores"

# SIGN-OFF COMMAND AND OWN CHECKS
step_bg signoff_run bash -c "signoff run signoff/ruffe_c2c_compact.toml -j $cores \
  --out build/compact/signoff/ruffe_c2c_compact ${SIGNOFF_ARGS:-} | tee $STEP_LOG/verdict.txt; \
  tail -n 1 $STEP_LOG/verdict.txt | grep -Eq '^SIGNOFF (PASS|OPEN)'"
step_bg gate_scan_reset make compact-gate
step_bg gate_negative make compact-gate-negative
step_bg gate_bist_faults make compact-bist-faults
step_bg gate_bist_negative make compact-bist-negative
step_bg layout_checks make compact-layout-checks
step_bg layout_negative make compact-layout-negative
step_join

# HAND-OFF VIEWS, PINOUT AND CHECKLIST
handoff="HANDOFF_RESULTS=$PWD/$final HANDOFF_SIGNOFF=$PWD/build/compact/signoff/ruffe_c2c_compact \
  HANDOFF_OUT=$PWD/build/compact/handoff HANDOFF_LIMITS=$PWD/signoff/ruffe_c2c_compact.limits.toml"
step handoff make handoff $handoff
step_bg handoff_negative env HANDOFF_NAME=ruffe_c2c_compact HANDOFF_PREFIX=build/compact \
  make handoff-negative $handoff HANDOFF_BUILD=$PWD/build/compact
step_bg pinout make pinout PINOUT_ODB=$final/6_final.odb PINOUT_OUT=doc/pinout_compact.rst
step_join
step checklist python3 scripts/checklist.py --build build/compact --prefix build/compact --name ruffe_c2c_compact \
  --limits signoff/ruffe_c2c_compact.limits.toml --out doc/checklist_compact.rst

step_summary
