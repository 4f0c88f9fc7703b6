#!/bin/bash
# Routes revision 2's touched nets in passes of eco/rev2/route.tcl, each in an
# OpenROAD session of its own, and writes the lists that splice.py and
# frozen_except.py read: routed.txt (every net routed again), cleared.txt
# (moved off the used spare outputs, pass 1), released.txt (held nets
# released from a router violation) and routed_sources.txt (each routed
# net and the DEF of the pass that routed it last).
set -euo pipefail
dir=$(cd "$(dirname "$0")" && pwd)
work=$REV2_WORK
threads=${REV2_THREADS:-4}
max_passes=6
# REV2_START_PASS resumes a trial after a pass whose outputs are kept
start=${REV2_START_PASS:-1}
if [ "$start" -eq 1 ]; then
  cp "$work/touched.txt" "$work/todo_1.txt"
  input=$work/patched.def
  rm -f "$work"/routed_*.def "$work"/routed_*.txt "$work"/released_*.txt "$work"/spliced_*.def
else
  input=$work/spliced_$((start - 1)).def
fi
for pass in $(seq "$start" $max_passes); do
  python3 "$dir/def_patches.py" "$input" "$work/patches_$pass.txt"
  REV2_PASS=$pass REV2_INPUT_DEF=$input REV2_TODO=$work/todo_$pass.txt REV2_PATCHES=$work/patches_$pass.txt \
    openroad -no_splash -threads "$threads" -exit "$dir/route.tcl"
  last=$pass
  # this pass's wires spliced into its input, for the check and the next pass
  sed "s|\$| $work/routed_$pass.def|" "$work/routed_$pass.txt" >"$work/sources_$pass.txt"
  python3 "$dir/splice.py" "$input" "$work/sources_$pass.txt" "$work/spliced_$pass.def" "$work/wire_$pass.txt"
  cat "$work"/routed_[0-9]*.txt | LC_ALL=C sort -u >"$work/routed_upto_$pass.txt"
  next=$work/todo_$((pass + 1)).txt
  cp "$next" "$work/todo_router_$((pass + 1)).txt"
  REV2_CHECK_DEF=$work/spliced_$pass.def REV2_ROUTED=$work/routed_upto_$pass.txt \
    REV2_CHECK_REPORT=$REV2_REPORTS/rev2_check_$pass.rpt REV2_NEXT=$next \
    openroad -no_splash -threads "$threads" -exit "$dir/check_region.tcl"
  LC_ALL=C sort -u "$next" -o "$next"
  # a held net that the check sends on is released
  LC_ALL=C comm -23 "$next" "$work/routed_upto_$pass.txt" | LC_ALL=C comm -23 - \
    <(LC_ALL=C sort -u "$work/released_$pass.txt") >>"$work/released_$pass.txt"
  if [ ! -s "$next" ]; then
    echo "route: pass $pass leaves nothing"
    break
  fi
  if [ "$pass" -eq "$max_passes" ]; then
    echo "route: the last pass, $pass, leaves $(wc -l <"$next") nets with router, antenna or check violations: $(tr '\n' ' ' <"$next")"
    break
  fi
  input=$work/spliced_$pass.def
done
python3 - "$work" "$last" <<'PYTHON'
import sys
work, last = sys.argv[1], int(sys.argv[2])
order, source, released = [], {}, []
for k in range(1, last + 1):
    for name in open(f"{work}/routed_{k}.txt").read().split():
        if name not in source:
            order.append(name)
        source[name] = f"{work}/routed_{k}.def"
    for name in open(f"{work}/released_{k}.txt").read().split():
        if name not in released:
            released.append(name)
open(f"{work}/routed.txt", "w").write("".join(f"{name}\n" for name in order))
open(f"{work}/released.txt", "w").write("".join(f"{name}\n" for name in released))
open(f"{work}/routed_sources.txt", "w").write("".join(f"{name} {source[name]}\n" for name in order))
print(f"route: {len(order)} nets routed in {last} passes, {len(released)} held nets released")
PYTHON
