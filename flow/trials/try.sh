#!/bin/bash
# Tree trial: builds a clock tree on a placed database with the given
# clock_tree_synthesis arguments (cts_try.tcl: tree and legalization only,
# none of flow/post_cts.tcl), then measures it (measure.tcl): clock cells by
# size, power by group at typical on a sign-off activity file, and the
# rising-edge arrival at register clock pins per clock at slow, all with
# placement parasitics. The trials of the release 1.3 tree in runs/power.rst
# were made with it on the eighth sign-off run's placement.
#
# usage: flow/trials/try.sh NAME "clock_tree_synthesis arguments"
# environment: TRIAL_RESULTS (a flow results folder with 3_place.odb,
# 3_place.sdc and 4_cts.sdc), TRIAL_ACTIVITY (a sign-off activity.tcl),
# TRIAL_OUT (folder for the trials), TRIAL_THREADS (default 4)
set -eu
name=$1
arguments=$2
here=$(cd "$(dirname "$0")" && pwd)
results=${TRIAL_RESULTS:?set TRIAL_RESULTS}
activity=${TRIAL_ACTIVITY:?set TRIAL_ACTIVITY}
out=${TRIAL_OUT:?set TRIAL_OUT}/$name
threads=${TRIAL_THREADS:-4}
for file in "$results/3_place.odb" "$results/3_place.sdc" "$results/4_cts.sdc" "$activity"; do
  [ -f "$file" ] || { echo "no file $file" >&2; exit 1; }
done
mkdir -p "$out"
echo "$arguments" > "$out/args"
PLACE_ODB=$results/3_place.odb PLACE_SDC=$results/3_place.sdc OUT_ODB=$out/cts.odb CTS_TRY_ARGS="$arguments" \
  openroad -no_splash -threads "$threads" -exit "$here/cts_try.tcl" > "$out/cts.log" 2>&1
ODB=$out/cts.odb SDC=$results/4_cts.sdc CORNER=typ ACT=$activity \
  openroad -no_splash -threads "$threads" -exit "$here/measure.tcl" > "$out/typ.log" 2>&1
ODB=$out/cts.odb SDC=$results/4_cts.sdc CORNER=slow \
  openroad -no_splash -threads "$threads" -exit "$here/measure.tcl" > "$out/slow.log" 2>&1
grep -h "CLOCKBUF\|INSERTION\|^Clock  \|^Total" "$out/typ.log" "$out/slow.log" | sort -u
