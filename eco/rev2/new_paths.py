"""Writes the timing of revision 2's new paths from the sign-off run's own endpoint table
(timing/MODE/CORNER/sta.tsv, one line per endpoint with its worst slack and start point):
every endpoint on a flop that the change uses, or on a pin of the base that it rewired
(the data inputs it feeds and the scan inputs of the flops the new ones precede), and every
endpoint whose worst path starts at a used flop. A missing table or an empty selection fails.

Own sessions of OpenSTA with the project's SDC disagreed with the sign-off run by up to
0.12 ns (its run-time Liberty and settings are its own), so the figures come from its table."""
import re
import sys

signoff, pins_list, record, out = sys.argv[1:5]
used = set()
for line in open(record):
    fields = line.split()
    if len(fields) == 5 and fields[1].startswith("spare_"):
        used.add(fields[1])
flops = {name for name in used if name.endswith("_flop")}
rewired = set()
for line in open(pins_list):
    line = line.strip()
    match = re.fullmatch(r"\{?(.*?)\}?\s+(\S+)", line)
    if not match:
        sys.exit(f"new_paths: unparsed line in {pins_list}: {line}")
    inst, pin = match.group(1).replace("\\", ""), match.group(2)
    if not inst.startswith("spare_") and pin in ("D", "SCD"):
        rewired.add(f"{inst}/{pin}")
if not flops or not rewired:
    sys.exit("new_paths: no used flops or rewired pins")

rows = ["# worst slack in ns of revision 2's new paths, from the sign-off run's sta.tsv "
        "(eco/rev2/new_paths.py)", "mode corner check endpoints worst endpoint start"]
for mode in ("func", "shift"):
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        path = f"{signoff}/timing/{mode}/{corner}/sta.tsv"
        worst = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            kind, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if check not in ("setup", "hold"):
                continue
            end_inst = end.rsplit("/", 1)[0]
            start_inst = start.rsplit("/", 1)[0]
            if end_inst in flops or end in rewired or start_inst in flops:
                entry = worst.setdefault(check, [0, None])
                entry[0] += 1
                if entry[1] is None or slack < entry[1][0]:
                    entry[1] = (slack, end, start)
        for check in ("setup", "hold"):
            if check not in worst:
                sys.exit(f"new_paths: no {check} endpoint of the change in {path}")
            count, (slack, end, start) = worst[check]
            rows.append(f"{mode} {corner} {check} {count} {slack:.3f} {end} {start}")
open(out, "w").write("\n".join(rows) + "\n")
print("\n".join(rows))
