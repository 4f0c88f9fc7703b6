#!/bin/bash
# Release 1.4: rebuilds release 1.3.1's chip from the RTL, checks that its
# layout is the released one, makes revision 2 on it as a metal-only ECO,
# then runs the sign-off command on revision 2 and the project's own checks
# side by side. scripts/signoff_base.sh (make signoff-base) signs off the
# base alone, as release 1.3.1 was.
set -u
cd "$(dirname "$0")/.."
STEP_LOG=build/signoff_log
mkdir -p "$STEP_LOG"
source scripts/steps.sh
cores=${NUM_CORES:-8}

# THE BASE: RELEASE 1.3.1
# Synthesis to detailed routing, fill and seal ring, then the ECO stage, all
# from the frozen sources. The flow repeats exactly at a fixed thread count:
# at 8 threads the routed DEF and the ECO stage's final DEF must equal
# release 1.3.1's (eco/rev2/base.md5).
step layout make -f flow/flow.mk NUM_CORES="$cores" gds
step eco make -f flow/flow.mk NUM_CORES="$cores" eco
step base_match md5sum -c eco/rev2/base.md5

# REVISION 2
# Its sources are the frozen ones with the patches of eco/rev2 applied, its
# netlist for equivalence is their own synthesis, and its layout is the
# base's final database with spare cells wired and only the touched nets
# routed again (eco/rev2/rev2.mk).
step rev2_layout make rev2-layout REV2_NUM_CORES="$cores"
# Release 1.4's final DEF (eco/rev2/release.md5), as the same check holds
# the base to release 1.3.1's.
step rev2_match md5sum -c eco/rev2/release.md5
results=build/flow/results/ihp-sg13g2/ruffe_c2c/rev2

# SIGN-OFF COMMAND
# The verdict is printed whatever it is. Only SIGNOFF PASS signs off, and an
# OPEN verdict lists its misses in signoff/pending.
step_bg signoff_run bash -c "signoff run eco/rev2/signoff/ruffe_c2c.toml -j $cores --out build/signoff/ruffe_c2c ${SIGNOFF_ARGS:-} | tee $STEP_LOG/verdict.txt; tail -n 1 $STEP_LOG/verdict.txt | grep -Eq '^SIGNOFF (PASS|OPEN)'"

# OWN CHECKS ON THE FINAL LAYOUT
# The frozen checks, run from revision 2's copy of the sources with its
# check patches (eco/rev2/rev2.mk). They read the layout only, so they run
# beside the sign-off command. The layout checks run with -k, so that one
# failing check does not keep the others from running; the step still fails.
step_bg gate_scan_reset make rev2-gate
step_bg gate_negative make rev2-gate-negative
step_bg gate_bist_faults make rev2-bist-faults
step_bg gate_bist_negative make rev2-bist-negative
step_bg layout_checks make rev2-layout-checks
step_bg layout_negative make rev2-layout-negative
step_join

# TIMING OF THE NEW PATHS
# The used spares' pins at the slow and fast corners, in the functional and
# shift modes, on the sign-off run's extraction and SDC.
step new_paths make rev2-new-paths

# HAND-OFF VIEWS
# From the database, GDS, extraction and SDC that the sign-off run read.
step handoff make handoff HANDOFF_VARIANT=rev2
step_bg handoff_negative make handoff-negative HANDOFF_VARIANT=rev2
step_bg pinout make pinout HANDOFF_VARIANT=rev2
step_bg pinout_negative make pinout-negative HANDOFF_VARIANT=rev2
step_join

# CHECKLIST RECORD
# Read from the sign-off report and the logs of the steps above.
step checklist make checklist HANDOFF_VARIANT=rev2

step_summary
