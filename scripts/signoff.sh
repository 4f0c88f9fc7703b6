#!/bin/bash
# Rebuilds the chip from the RTL to the finished GDS, then runs the sign-off command and the project's own checks side by side.
set -u
cd "$(dirname "$0")/.."
STEP_LOG=build/signoff_log
mkdir -p "$STEP_LOG"
source scripts/steps.sh
cores=${NUM_CORES:-8}

# LAYOUT
# Synthesis to detailed routing, then fill and seal ring. The ECO stage runs
# on the routed database and writes the eco variant, which the sign-off run
# and the own checks read. Should the ECO stage fail, they read the base
# variant instead, and the run fails on the eco step.
step layout make -f flow/flow.mk NUM_CORES="$cores" gds

# The ECO stage is repeated only when the content of its inputs changed: the
# routed database, the ECO scripts (with the link test tap), the constraints and the sign-off
# configuration that its extraction reads, which is all of it but the
# crossing list. A stamp beside its results holds their checksum.
eco_results=build/flow/results/ihp-sg13g2/ruffe_c2c/eco
eco_inputs=$({ cat build/flow/results/ihp-sg13g2/ruffe_c2c/base/6_final.odb flow/eco*.tcl flow/eco_pick.py \
  flow/link_test_tap.tcl flow/flow.mk constraints/*.sdc signoff/ruffe_c2c.limits.toml 2>/dev/null
  python3 scripts/without_crossings.py signoff/ruffe_c2c.toml; } | sha1sum | cut -d' ' -f1)
variant=base
if [ -f "$eco_results/6_final_filled.gds" ] && [ "$(cat "$eco_results/inputs.sha1" 2>/dev/null)" = "$eco_inputs" ]; then
  echo "ECO stage up to date ($eco_inputs)" | tee "$STEP_LOG/eco.log"
  step_report eco 0 0
  variant=eco
elif step eco make -f flow/flow.mk NUM_CORES="$cores" eco; then
  echo "$eco_inputs" >"$eco_results/inputs.sha1"
  variant=eco
fi
results=build/flow/results/ihp-sg13g2/ruffe_c2c/$variant
echo "sign-off and own checks read the $variant variant"

# SIGN-OFF COMMAND
# The verdict is printed whatever it is. Only SIGNOFF PASS signs off, and an
# OPEN verdict lists its misses in signoff/pending.
step_bg signoff_run bash -c "signoff run signoff/ruffe_c2c.toml -j $cores -D variant=$variant ${SIGNOFF_ARGS:-} | tee $STEP_LOG/verdict.txt; tail -n 1 $STEP_LOG/verdict.txt | grep -Eq '^SIGNOFF (PASS|OPEN)'"

# OWN CHECKS ON THE FINAL LAYOUT
# They read the layout only, so they run beside the sign-off command. The
# layout checks run with -k, so that one failing check does not keep the
# others from running; the step still fails.
step_bg gate_scan_reset make gate NETLIST="$results/6_final.v"
step_bg gate_negative make gate-negative NETLIST="$results/6_final.v"
step_bg gate_bist_faults make gate-bist-faults NETLIST="$results/6_final.v"
step_bg gate_bist_negative make gate-bist-faults-negative NETLIST="$results/6_final.v"
step_bg layout_checks make -k check-final CHECKS_RESULTS="$PWD/$results" NUM_CORES=4
step_bg layout_negative make check-final-negative CHECKS_RESULTS="$PWD/$results" NUM_CORES=4
step_join

# RESET ASSERTION PATHS
# The assertion of link_reset and pipe_reset through the synchronizers'
# clear arcs, timed on the sign-off run's extraction.
step reset_arcs make check-reset-arcs RESET_ARCS_VARIANT="$variant"
step reset_arcs_negative make check-reset-arcs-negative RESET_ARCS_VARIANT="$variant"

# HAND-OFF VIEWS
# From the database, GDS, extraction and SDC that the sign-off run read.
step handoff make handoff HANDOFF_VARIANT="$variant"
step_bg handoff_negative make handoff-negative HANDOFF_VARIANT="$variant"
step_bg pinout make pinout HANDOFF_VARIANT="$variant"
step_bg pinout_negative make pinout-negative HANDOFF_VARIANT="$variant"
step_join

# CHECKLIST RECORD
# Read from the sign-off report and the logs of the steps above.
step checklist make checklist HANDOFF_VARIANT="$variant"

step_summary
