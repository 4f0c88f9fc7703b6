"""Puts the routed nets of the scratch route into the patched DEF."""
import re
import sys

patched_def, routed_def, routed_list, spliced_def = sys.argv[1:5]
names = [line.strip() for line in open(routed_list) if line.strip()]


def net_entries(path):
    """Each NETS entry of a DEF file by net name, as its lines."""
    entries = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if current is None and match:
            current = match.group(1)
            entries[current] = []
        if current is not None:
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return entries


routed = net_entries(routed_def)
missing = [name for name in names if name not in routed]
if missing:
    sys.exit(f"splice: {len(missing)} routed nets missing from {routed_def}: {missing[:5]}")
wanted = set(names)
replaced = 0
inside = False
skipping = False
with open(spliced_def, "w") as out:
    for line in open(patched_def):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and not skipping:
            match = re.match(r"\s*- (\S+)", line)
            if match and match.group(1) in wanted:
                out.writelines(routed[match.group(1)])
                replaced += 1
                skipping = not line.rstrip().endswith(";")
                continue
        elif skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        out.write(line)
if replaced != len(wanted):
    sys.exit(f"splice: replaced {replaced} of {len(wanted)} nets")
print(f"splice: {replaced} nets from the scratch route")
