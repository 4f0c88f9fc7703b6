--- a/flow/check_layout.py
+++ b/flow/check_layout.py
@@ -203,6 +203,67 @@
     if members and kind not in TIE_KINDS:
         fail(f"group {match.group(1)} has two {kind} cells")
     members.append(inst)
+# REVISION 2: USED SPARES
+# The spares that revision 2 wired into its logic are cells of the design
+# now. The change's record (REV2_SPARES_USED, the cell table of
+# rev2_eco.txt) names them; each must be wired: an input off its group's
+# tie cells or a load on its output. They leave the spare count and the
+# group rules, count as cells that need a spare group near them, and the
+# share and distance rules judge the spares that are left. Every other spare
+# keeps the group rules. A group's tie cells stay spares.
+record = os.environ.get("REV2_SPARES_USED", "")
+used = set()
+if not record or not os.path.exists(record):
+    fail(f"no record of the spares that revision 2 uses (REV2_SPARES_USED={record!r})")
+else:
+    for line in open(record):
+        fields = line.split()
+        if len(fields) == 5 and fields[1].startswith("spare_") and fields[2] in SPARE_MASTERS:
+            used.add(fields[1])
+    if not used:
+        fail(f"the record {record} names no used spare")
+for group, kinds in spare_groups.items():
+    ties = {inst.getName() for kind in TIE_KINDS for inst in kinds.get(kind, [])}
+    for kind, members in kinds.items():
+        for inst in members:
+            if inst.getName() not in used:
+                continue
+            wired = False
+            for iterm in inst.getITerms():
+                if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK"):
+                    continue
+                net = iterm.getNet()
+                if kind == "flop" and iterm.getMTerm().getName() == "CLK":
+                    continue
+                if iterm.isInputSignal():
+                    drivers = [other.getInst().getName() for other in net.getITerms()
+                               if other.isOutputSignal()] if net else []
+                    if len(drivers) != 1 or drivers[0] not in ties:
+                        wired = True
+                elif iterm.isOutputSignal() and net is not None:
+                    if any(other.getInst().getName() != inst.getName() for other in net.getITerms()) \
+                            or net.getBTerms():
+                        wired = True
+            if not wired:
+                fail(f"{inst.getName()} is named as used by revision 2 but is still a free spare")
+missing_used = sorted(used - {inst.getName() for kinds in spare_groups.values()
+                              for members in kinds.values() for inst in members})
+if missing_used:
+    fail(f"{len(missing_used)} spares named as used by revision 2 are not in the design: {missing_used[:5]}")
+used_kinds = {}
+for name in used:
+    kind = re.fullmatch(r"spare_\d{3}_(\w+)", name).group(1)
+    used_kinds[kind] = used_kinds.get(kind, 0) + 1
+print(f"spares used by revision 2: {len(used)} "
+      f"({', '.join(f'{kind} {count}' for kind, count in sorted(used_kinds.items())) or 'none'})")
+for group in list(spare_groups):
+    for kind in list(spare_groups[group]):
+        spare_groups[group][kind] = [inst for inst in spare_groups[group][kind] if inst.getName() not in used]
+        if not spare_groups[group][kind]:
+            del spare_groups[group][kind]
+    if not any(kind not in TIE_KINDS for kind in spare_groups[group]):
+        print(f"group {group} has no free spare left")
+        del spare_groups[group]
 spares = sum(len(members) for kinds in spare_groups.values() for members in kinds.values())
 print(f"spare groups {len(spare_groups)}")
 print(f"spare share {100 * spares / len(cells):.2f}% ({spares} of {len(cells)} instances, "
@@ -214,12 +275,15 @@
 # Every group holds each kind. Its own tie cells drive every spare input and
 # nothing else, and no spare output has a load. The flop's clock pin is on
 # the clock tree instead.
+# Revision 2: a kind that the change used up in a group is not missing.
 for group, kinds in sorted(spare_groups.items()):
-    missing = [kind for kind in SPARE_MASTERS if kind not in kinds]
+    missing = [kind for kind in SPARE_MASTERS if kind not in kinds
+               and f"spare_{group}_{kind}" not in used]
     if missing:
         fail(f"group {group} has no {' '.join(missing)}")
     ties = {inst.getName() for kind in TIE_KINDS for inst in kinds.get(kind, [])}
-    own = {inst.getName() for members in kinds.values() for inst in members}
+    own = {inst.getName() for members in kinds.values() for inst in members} \
+        | {name for name in used if name.startswith(f"spare_{group}_")}
     for kind, members in kinds.items():
         for inst in members:
             if inst.getMaster().getName() != SPARE_MASTERS[kind]:
@@ -258,7 +322,7 @@
 else:
     worst = (-1.0, None, None)
     for inst in cells:
-        if inst.getName().startswith("spare_") or not inst.isPlaced():
+        if (inst.getName().startswith("spare_") and inst.getName() not in used) or not inst.isPlaced():
             continue
         x, y = centre(inst)
         nearest = min(centroids, key=lambda entry: (entry[1] - x) ** 2 + (entry[2] - y) ** 2)
@@ -282,6 +346,7 @@
 antenna_names = {inst.getName() for inst in by_kind.get("antenna", [])}
 ties = [inst for inst in cells if inst.getMaster().getName() in TIE_MASTERS]
 most = (0, None)
+idle_ties = []
 farthest = (-1.0, None, None)
 far_loads = []
 for tie in ties:
@@ -293,7 +358,11 @@
     count = len(loads) + (len(net.getBTerms()) if net else 0)
     if count > most[0]:
         most = (count, tie)
-    if count == 0:
+    if count == 0 and tie.getName().startswith("spare_"):
+        # revision 2: a metal-only change cannot remove a spare group's tie
+        # cell whose loads it took
+        idle_ties.append(tie.getName())
+    elif count == 0:
         fail(f"tie cell {tie.getName()} drives nothing")
     elif count > TIE_LOADS_MAX:
         fail(f"tie cell {tie.getName()} drives {count} loads, over {TIE_LOADS_MAX}")
@@ -314,6 +383,7 @@
     fail(f"{len(far_loads)} tie loads in all are over {TIE_DISTANCE_MAX:.0f} um from their tie cells")
 print(f"tie cells {len(ties)}, {sum(1 for tie in ties if tie.getName().startswith('spare_'))} of them "
       f"in spare groups")
+print(f"spare tie cells left without a load by revision 2: {len(idle_ties)} {' '.join(sorted(idle_ties))}")
 if most[1] is not None:
     print(f"most tie loads {most[0]} on {most[1].getName()} (limit {TIE_LOADS_MAX})")
 if farthest[1] is not None:
