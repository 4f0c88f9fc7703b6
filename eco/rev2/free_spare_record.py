"""Writes a damaged copy of the revision 2 cell record that also names a free spare inverter as used.

The patched layout check must reject it (rev2-layout-negative)."""
import re
import sys

record, final_def, damaged = sys.argv[1:4]
lines = open(record).read().splitlines()
used = {line.split()[1] for line in lines if len(line.split()) == 5 and line.split()[1].startswith("spare_")}
free = None
for match in re.finditer(r"^\s*- (spare_\d{3}_inv) ", open(final_def).read(), re.M):
    if match.group(1) not in used:
        free = match.group(1)
        break
if free is None:
    sys.exit(f"free_spare_record: no free spare inverter in {final_def}")
with open(damaged, "w") as out:
    out.write("\n".join(lines + [f"damage {free} inv none 0.0"]) + "\n")
print(f"free_spare_record: {free} named as used in {damaged}")
