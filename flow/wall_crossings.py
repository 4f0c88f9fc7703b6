import collections
import json
import sys

import odb

# WALL CROSSINGS
# Signal nets with pins on both sides of the wall (rows B and C with their
# halos), counted by the unit that drives them.
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
with open(sys.argv[2]) as file:
    plan = json.load(file)
block = db.getChip().getBlock()
wall_bottom, wall_top = plan["wall"][1] * 1000, plan["wall"][3] * 1000
crossing = collections.Counter()
total = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    above = below = False
    driver = None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock() or not inst.isPlaced():
            box = inst.getBBox()
            y = (box.yMin() + box.yMax()) / 2
        else:
            y = inst.getLocation()[1]
        above |= y > wall_top
        below |= y < wall_bottom
        if iterm.isOutputSignal():
            driver = inst.getName()
    if above and below:
        total += 1
        parts = (driver or "port").split(".")
        crossing[".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0][:12]] += 1
print(f"{total} signal nets cross the wall")
for unit, count in crossing.most_common(25):
    print(f"{count:6d}  {unit}")
