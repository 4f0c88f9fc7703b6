import math
import os
import re
import sys

import odb

# The project's routability bound. The plan aims near 53%.
UTILIZATION_LIMIT = 0.70
PLANNED_UTILIZATION = 0.53
DECAP_SHARE_MIN = 0.50
SPARE_SHARE_MIN = 0.02
SPARE_DISTANCE_MAX = 250.0
SPARE_MASTERS = {
    "inv": "sg13g2_inv_2",
    "buf": "sg13g2_buf_4",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "flop": "sg13g2_sdfrbp_1",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
TIE_KINDS = ("tielo", "tiehi")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
TIE_LOADS_MAX = 8
TIE_DISTANCE_MAX = 80.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish(database):
    if failures:
        print(f"LAYOUT CHECK FAIL: {len(failures)} failures in {database}")
        sys.exit(1)
    print(f"LAYOUT CHECK PASS: {database}")
    sys.exit(0)


def microns(value):
    return value / 1000.0


def area_um2(master):
    return microns(master.getWidth()) * microns(master.getHeight())


def centre(inst):
    box = inst.getBBox()
    return (microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2)


def box_um(box):
    return (microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))


def overlap_um2(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def union_um2(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def kind_of(master):
    """Sort a master into macro, pad, decap, fill, tap, antenna or cell."""
    name = master.getName()
    category = master.getType()
    if master.isBlock():
        return "macro"
    if master.isPad() or master.isCover() or category.startswith(("PAD", "COVER")):
        return "pad"
    if name.startswith("sg13g2_decap"):
        return "decap"
    if master.isFiller() or category == "CORE_SPACER":
        return "fill"
    if category == "CORE_WELLTAP" or category.startswith("ENDCAP"):
        return "tap"
    if category == "CORE_ANTENNACELL":
        return "antenna"
    if category.startswith("CORE"):
        return "cell"
    return None


# INPUTS
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database = os.environ.get("LAYOUT_ODB") or os.path.join(
    root, "build/flow/results/ihp-sg13g2/ruffe_c2c/base/6_final.odb")
if not os.path.isfile(database):
    fail(f"no database at {database}")
    finish(database)
db = odb.dbDatabase.create()
try:
    odb.read_db(db, database)
    block = db.getChip().getBlock()
except Exception as error:
    fail(f"cannot read {database}: {error}")
    finish(database)
die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())

# INSTANCES BY KIND
by_kind = {}
for inst in block.getInsts():
    kind = kind_of(inst.getMaster())
    if kind is None:
        fail(f"{inst.getName()} is a {inst.getMaster().getName()} of class {inst.getMaster().getType()}")
        continue
    by_kind.setdefault(kind, []).append(inst)
cells = by_kind.get("cell", [])
unplaced = [inst.getName() for kind in ("cell", "decap", "tap", "antenna") for inst in by_kind.get(kind, [])
            if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}")
if not cells:
    fail("the database has no standard cells")
    finish(database)

# UTILIZATION
# Spares count as cells. Fill, decap, antenna diodes and taps do not.
cell_area = sum(area_um2(inst.getMaster()) for inst in cells)
macro_area = sum(area_um2(inst.getMaster()) for inst in by_kind.get("macro", []))
core_width = core[2] - core[0]
core_height = core[3] - core[1]
core_area = core_width * core_height
utilization = (cell_area + macro_area) / core_area
print(f"cell area {cell_area:.0f} um2 in {len(cells)} cells")
print(f"macro area {macro_area:.0f} um2 in {len(by_kind.get('macro', []))} macros")
print(f"core area {core_area:.0f} um2 ({core_width:.2f} x {core_height:.2f} um)")
print(f"utilization {100 * utilization:.1f}% (limit {100 * UTILIZATION_LIMIT:.0f}%)")
if utilization > UTILIZATION_LIMIT:
    fail(f"utilization {100 * utilization:.1f}% is over {100 * UTILIZATION_LIMIT:.0f}%")

# Die at the planned utilization with the present margins
side = math.sqrt((cell_area + macro_area) / PLANNED_UTILIZATION)
left = core[0] - die[0]
right = die[2] - core[2]
bottom = core[1] - die[1]
top = die[3] - core[3]
print(f"die at {100 * PLANNED_UTILIZATION:.0f}%: {side + left + right:.1f} x {side + bottom + top:.1f} um "
      f"(core {side:.1f} um square, margins {left:.1f} {right:.1f} {bottom:.1f} {top:.1f} um west east south north), "
      f"die now {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")

# DECAP SHARE
# Rows under hard blockages (halos and the gap) can take no cell, so they are
# not free after placement. The share over all free rows is printed too.
rows = [box_um(row.getBBox()) for row in block.getRows()]
blockages = [box_um(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
blocked = 0.0
for row in rows:
    clipped = [(max(row[0], box[0]), max(row[1], box[1]), min(row[2], box[2]), min(row[3], box[3]))
               for box in blockages if overlap_um2(row, box) > 0]
    blocked += union_um2(clipped)
used = sum(area_um2(inst.getMaster()) for kind in ("cell", "tap", "antenna") for inst in by_kind.get(kind, []))
decap_area = sum(area_um2(inst.getMaster()) for inst in by_kind.get("decap", []))
free_area = row_area - used
print(f"row area {row_area:.0f} um2, {blocked:.0f} um2 of it under hard blockages")
print(f"free row area {free_area:.0f} um2")
print(f"decap area {decap_area:.0f} um2 in {len(by_kind.get('decap', []))} cells")
if free_area <= blocked:
    fail(f"no free row area ({free_area:.0f} um2)")
else:
    share = decap_area / (free_area - blocked)
    print(f"decap share {100 * share:.1f}% of the free row area outside hard blockages "
          f"(minimum {100 * DECAP_SHARE_MIN:.0f}%), {100 * decap_area / free_area:.1f}% counting them")
    if share < DECAP_SHARE_MIN:
        fail(f"decap share {100 * share:.1f}% is under {100 * DECAP_SHARE_MIN:.0f}%")

# SPARE SHARE
# A group may split its tie load over numbered tie cells (spare_012_tielo2).
spare_groups = {}
for inst in cells:
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    match = re.fullmatch(r"spare_(\d{3})_(\w+)", name)
    kind = match.group(2) if match else None
    if match and kind not in SPARE_MASTERS:
        kind = next((tie for tie in TIE_KINDS if re.fullmatch(rf"{tie}\d+", match.group(2))), None)
    if kind is None:
        fail(f"{name} does not name a group and a spare kind")
        continue
    members = spare_groups.setdefault(match.group(1), {}).setdefault(kind, [])
    if members and kind not in TIE_KINDS:
        fail(f"group {match.group(1)} has two {kind} cells")
    members.append(inst)
spares = sum(len(members) for kinds in spare_groups.values() for members in kinds.values())
print(f"spare groups {len(spare_groups)}")
print(f"spare share {100 * spares / len(cells):.2f}% ({spares} of {len(cells)} instances, "
      f"minimum {100 * SPARE_SHARE_MIN:.0f}%)")
if spares < SPARE_SHARE_MIN * len(cells):
    fail(f"spare share {100 * spares / len(cells):.2f}% is under {100 * SPARE_SHARE_MIN:.0f}%")

# SPARE GROUPS
# Every group holds each kind. Its own tie cells drive every spare input and
# nothing else, and no spare output has a load. The flop's clock pin is on
# the clock tree instead.
for group, kinds in sorted(spare_groups.items()):
    missing = [kind for kind in SPARE_MASTERS if kind not in kinds]
    if missing:
        fail(f"group {group} has no {' '.join(missing)}")
    ties = {inst.getName() for kind in TIE_KINDS for inst in kinds.get(kind, [])}
    own = {inst.getName() for members in kinds.values() for inst in members}
    for kind, members in kinds.items():
        for inst in members:
            if inst.getMaster().getName() != SPARE_MASTERS[kind]:
                fail(f"{inst.getName()} is a {inst.getMaster().getName()}, not a {SPARE_MASTERS[kind]}")
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                net = iterm.getNet()
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if kind == "flop" and iterm.getMTerm().getName() == "CLK":
                    drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()] if net else []
                    if not drivers or any(driver.getMaster().getName() in TIE_MASTERS for driver in drivers):
                        fail(f"{pin} is not clocked")
                elif iterm.isInputSignal():
                    drivers = [other.getInst().getName() for other in net.getITerms()
                               if other.isOutputSignal()] if net else []
                    if len(drivers) != 1 or drivers[0] not in ties:
                        fail(f"{pin} is not tied by its group ({', '.join(drivers) or 'no driver'})")
                elif iterm.isOutputSignal() and net is not None:
                    loads = [other for other in net.getITerms() if other.getInst().getName() != inst.getName()]
                    ports = len(net.getBTerms())
                    if kind in TIE_KINDS:
                        outside = [other for other in loads if other.getInst().getName() not in own]
                        if outside or ports:
                            fail(f"{pin} drives {len(outside) + ports} pins outside its group")
                    elif loads or ports:
                        fail(f"{pin} drives {len(loads) + ports} pins")

# SPARE DISTANCE
centroids = []
for group, kinds in sorted(spare_groups.items()):
    points = [centre(inst) for members in kinds.values() for inst in members]
    centroids.append((group, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
if not centroids:
    fail("no spare groups")
else:
    worst = (-1.0, None, None)
    for inst in cells:
        if inst.getName().startswith("spare_") or not inst.isPlaced():
            continue
        x, y = centre(inst)
        nearest = min(centroids, key=lambda entry: (entry[1] - x) ** 2 + (entry[2] - y) ** 2)
        distance = math.hypot(nearest[1] - x, nearest[2] - y)
        if distance > worst[0]:
            worst = (distance, inst, nearest)
    distance, inst, nearest = worst
    if inst is None:
        fail("no placed cell outside the spare groups")
    else:
        x, y = centre(inst)
        print(f"worst spare distance {distance:.1f} um from {inst.getName()} at ({x:.1f}, {y:.1f}) "
              f"to group {nearest[0]} at ({nearest[1]:.1f}, {nearest[2]:.1f}) (limit {SPARE_DISTANCE_MAX:.0f} um)")
        if distance > SPARE_DISTANCE_MAX:
            fail(f"{inst.getName()} is {distance:.1f} um from the nearest spare group")

# TIE CELLS
# Every tie cell drives at least one and at most eight loads, each within
# 80 um of it (x plus y, from the cell's middle to the pin). Antenna diodes
# on a tie net are not counted as loads.
antenna_names = {inst.getName() for inst in by_kind.get("antenna", [])}
ties = [inst for inst in cells if inst.getMaster().getName() in TIE_MASTERS]
most = (0, None)
farthest = (-1.0, None, None)
far_loads = []
for tie in ties:
    output = next((iterm for iterm in tie.getITerms() if iterm.isOutputSignal()), None)
    net = output.getNet() if output else None
    loads = [iterm for iterm in net.getITerms()
             if iterm.getInst().getName() != tie.getName() and iterm.getInst().getName() not in antenna_names] \
        if net else []
    count = len(loads) + (len(net.getBTerms()) if net else 0)
    if count > most[0]:
        most = (count, tie)
    if count == 0:
        fail(f"tie cell {tie.getName()} drives nothing")
    elif count > TIE_LOADS_MAX:
        fail(f"tie cell {tie.getName()} drives {count} loads, over {TIE_LOADS_MAX}")
    x, y = centre(tie)
    for iterm in loads:
        found, load_x, load_y = iterm.getAvgXY()
        if not found:
            load_x, load_y = (value * 1000 for value in centre(iterm.getInst()))
        distance = abs(microns(load_x) - x) + abs(microns(load_y) - y)
        if distance > farthest[0]:
            farthest = (distance, tie, iterm)
        if distance > TIE_DISTANCE_MAX:
            far_loads.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is {distance:.1f} um "
                             f"from its tie cell {tie.getName()}")
for message in far_loads[:5]:
    fail(message)
if len(far_loads) > 5:
    fail(f"{len(far_loads)} tie loads in all are over {TIE_DISTANCE_MAX:.0f} um from their tie cells")
print(f"tie cells {len(ties)}, {sum(1 for tie in ties if tie.getName().startswith('spare_'))} of them "
      f"in spare groups")
if most[1] is not None:
    print(f"most tie loads {most[0]} on {most[1].getName()} (limit {TIE_LOADS_MAX})")
if farthest[1] is not None:
    distance, tie, iterm = farthest
    print(f"farthest tie load {distance:.1f} um, {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
          f"from {tie.getName()} (limit {TIE_DISTANCE_MAX:.0f} um)")

# SIGNAL LAYERS
# Signal and clock wires end at Metal5. The bond pads' own pins on TopMetal2
# belong to the pad cells and are not wires, so they are not counted here.
top_layer = block.getTech().findLayer("Metal5")
high = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    layers = set()
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layers.add(decoder.getLayer())
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                layers.add(via.getTopLayer())
    for swire in net.getSWires():
        for sbox in swire.getWires():
            layer = sbox.getTechLayer() if sbox.isVia() else sbox.getTechLayer()
            if layer is not None:
                layers.add(layer)
    over = [layer.getName() for layer in layers if layer.getRoutingLevel() > top_layer.getRoutingLevel()]
    if over:
        high[net.getName()] = sorted(over)
print(f"signal nets with wires above Metal5: {len(high)}")
for name in sorted(high)[:5]:
    fail(f"net {name} has wires on {', '.join(high[name])}")

finish(database)
