import json
import os
import re
import sys

import odb

MACRO_ROWS = {"A": "R0", "B": "MX", "C": "R0", "D": "MX"}
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
TOLERANCE = 0.01

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def microns(value):
    return value / 1000.0


def box_um(box):
    return (microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def flow_setting(config, name):
    match = re.search(rf"^export {name}\s*\??=\s*(.+)$", config, re.MULTILINE)
    return match.group(1).strip() if match else None


def driver_of(inst, pin):
    """The cell behind an input pin, past repair and hold buffers."""
    while inst is not None:
        net = inst.findITerm(pin).getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return inst
        pin = "A"
    return None


# INPUTS
database = sys.argv[1]
generated = os.environ["FLOW_GENERATED"]
with open(os.path.join(generated, "plan.json")) as file:
    plan = json.load(file)
with open(os.environ["FLOW_CONFIG"]) as file:
    config = file.read()
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
core = box_um(block.getCoreArea())
die = box_um(block.getDieArea())

# UTILIZATION
cell_area = 0.0
macro_area = 0.0
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isPad() or master.isFiller() or master.isCover():
        continue
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
        cells.append(inst)
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = (cell_area + macro_area) / core_area
# The flow passes the density that placement used, since the compact
# derivative's differs from the configuration's first setting.
density = float(os.environ.get("PLACE_DENSITY") or flow_setting(config, "PLACE_DENSITY"))
print(f"die {die[2] - die[0]:.1f} um, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")
print(f"utilization {100 * utilization:.1f}% ({len(cells)} cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
      f"planned {100 * plan['planned_utilization']:.1f}% at synthesis")
if plan["planned_utilization"] > plan["target_utilization"] + 1e-6:
    fail(f"planned utilization {100 * plan['planned_utilization']:.1f}% is over the "
         f"{100 * plan['target_utilization']:.0f}% that sized the die")
if utilization > density:
    fail(f"placed utilization {100 * utilization:.1f}% is over the placement density {density}")

# MACROS AND ROWS
macros = {}
for name, planned in plan["macros"].items():
    inst = block.findInst(planned["instance"])
    if inst is None:
        fail(f"macro {planned['instance']} is missing")
        continue
    macros[name] = inst
    orient = inst.getOrient()
    if orient not in ("R0", "MX"):
        fail(f"{name} has orientation {orient}, only R0 and MX keep its supply bars vertical")
    row = next(row for row, members in plan["rows"].items() if name in members)
    if orient != MACRO_ROWS[row]:
        fail(f"{name} in row {row} is {orient}, planned {MACRO_ROWS[row]}")
    x, y = (microns(value) for value in inst.getLocation())
    if abs(x - planned["x"]) > TOLERANCE or abs(y - planned["y"]) > TOLERANCE:
        fail(f"{name} at ({x:.2f}, {y:.2f}), planned ({planned['x']:.2f}, {planned['y']:.2f})")
row_y = {}
for row, members in plan["rows"].items():
    heights = {round(microns(macros[name].getLocation()[1]), 2) for name in members if name in macros}
    if len(heights) != 1:
        fail(f"row {row} is not level: {sorted(heights)}")
    row_y[row] = min(heights) if heights else 0.0
if not row_y["A"] > row_y["B"] > row_y["C"] > row_y["D"]:
    fail(f"rows out of order from north to south: {row_y}")
# Neighbours in a row stand apart: abutted, the macros' edge Metal1 and
# n-wells break the kit's Metal1 spacing and its 1.80 um n-well spacing
# between different nets (M1.b, NW.b1).
MACRO_SPACING = 1.80
for row, members in plan["rows"].items():
    boxes = sorted(box_um(macros[name].getBBox()) + (name,) for name in members if name in macros)
    for left, right in zip(boxes, boxes[1:]):
        if right[0] - left[2] < MACRO_SPACING - 1e-6:
            fail(f"{left[4]} and {right[4]} in row {row} stand {right[0] - left[2]:.2f} um apart, "
                 f"under {MACRO_SPACING:.2f} um")

# KEEP-OUTS
# Each macro has a hard blockage over itself and its halo, and no standard
# cell lies inside. The gap has its own blockage and no cell either.
blockages = [box_um(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
keep_outs = []
for name, inst in macros.items():
    planned = plan["macros"][name]["halo"]
    body = box_um(inst.getBBox())
    region = (body[0] - planned[0], body[1] - planned[1], body[2] + planned[2], body[3] + planned[3])
    if not any(covers(blockage, region) for blockage in blockages):
        fail(f"{name} has no placement blockage over its halo")
    keep_outs.append((f"halo of {name}", region))
gap = tuple(plan["gap"])
if not any(covers(blockage, gap) and covers(gap, blockage) for blockage in blockages):
    fail("the aligned gap has no hard placement blockage")
keep_outs.append(("aligned gap", gap))
for label, region in keep_outs:
    inside = [inst.getName() for inst in cells if overlaps(box_um(inst.getBBox()), region)]
    if inside:
        fail(f"{len(inside)} cells in the {label}, first {inside[0]}")
print(f"{len(macros)} macros, {len(keep_outs)} keep-outs checked")

# REGISTER BLOCK
# Every register of u_core.u_regs stays within its box, with 20 um for
# legalization and repair.
if "regs_region" not in plan:
    fail("the floorplan plan gives no register block box")
else:
    llx, lly, urx, ury = plan["regs_region"]
    slack = 20.0
    registers = [inst for inst in cells if inst.getName().startswith("u_core.u_regs.")
                 and any(term.getName() == "CLK" for term in inst.getMaster().getMTerms())]
    stray = [inst.getName() for inst in registers
             if not covers((llx - slack, lly - slack, urx + slack, ury + slack), box_um(inst.getBBox()))]
    if len(registers) < 50:
        fail(f"only {len(registers)} registers of u_core.u_regs found")
    if stray:
        fail(f"{len(stray)} of {len(registers)} registers of u_core.u_regs outside their box "
             f"({llx:.1f} {lly:.1f} {urx:.1f} {ury:.1f} um), first {stray[0]}")
    print(f"{len(registers) - len(stray)} of {len(registers)} registers of u_core.u_regs in their box")

# PAD SIDES
edges = {}
for edge, pads in plan["pads"].items():
    for pad in pads:
        inst = block.findInst(f"u_pad_{pad}")
        if inst is None:
            fail(f"pad u_pad_{pad} is missing")
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox())
        distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        found = min(distance, key=distance.get)
        if found != edge:
            fail(f"u_pad_{pad} is on the {found} edge, planned {edge}")
        edges.setdefault(found, []).append((x0, y0, pad))
north = [pad for _, _, pad in sorted(edges.get("north", []))]
if north[:2] != ["link_clk", "link_pause"]:
    fail(f"the two north sites next to the north-west corner hold {north[:2]}")
east = [pad for _, _, pad in sorted(edges.get("east", []), key=lambda entry: entry[1])]
if "clk_core" not in east or abs(east.index("clk_core") - (len(east) - 1) / 2) > 1:
    fail("clk_core is not at the middle of the east edge")
print(f"{sum(len(pads) for pads in edges.values())} pads on their edges")

# SCAN
# Once scan is swapped every flop is a scan flop with its scan pins
# connected, and the chains end on the four scan output buffers. Spare flops
# stay outside the chains.
flops = 0
for inst in cells:
    name = inst.getMaster().getName()
    if not re.match(r"sg13g2_s?df", name) or inst.getName().startswith("spare_"):
        continue
    flops += 1
    if not name.startswith("sg13g2_sdf"):
        fail(f"{inst.getName()} is a {name}, not a scan flop")
        continue
    for pin in ("SCD", "SCE"):
        iterm = inst.findITerm(pin)
        if iterm.getNet() is None:
            fail(f"{inst.getName()}/{pin} is not connected")
lengths = []
for chain in range(4):
    inst = driver_of(block.findInst(f"u_core.u_clkrst.u_scan_out{chain}"), "A")
    if inst is None or not inst.getMaster().getName().startswith("sg13g2_sdf"):
        fail(f"scan chain {chain} does not end on a scan flop at u_core.u_clkrst.u_scan_out{chain}")
        continue
    if "stage1" in inst.getName():
        fail(f"scan chain {chain} ends on the synchronizer stage {inst.getName()}")
    length = 0
    while inst is not None and inst.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_dllrq")):
        is_flop = inst.getMaster().getName().startswith("sg13g2_sdf")
        length += is_flop
        inst = driver_of(inst, "SCD" if is_flop else "D")
    if inst is None or inst.getName() != f"u_pad_link_data_{chain}":
        fail(f"scan chain {chain} does not start at link_data[{chain}]")
    lengths.append(length)
if lengths and max(lengths) > 1.01 * min(lengths):
    fail(f"scan chains are not balanced to 1%: {lengths}")
print(f"{flops} flops checked for scan, chains of {lengths}")

# ROUTING LAYERS
top_layer = flow_setting(config, "MAX_ROUTING_LAYER")
if top_layer != "Metal5":
    fail(f"MAX_ROUTING_LAYER is {top_layer}, not Metal5")
layers = set()
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    for swire in net.getSWires() if net else []:
        for shape in swire.getWires():
            if not shape.isVia():
                layers.add(shape.getTechLayer().getName())
if not {"TopMetal1", "TopMetal2"} <= layers:
    fail(f"the core supply has no ring and straps on TopMetal1 and TopMetal2 ({sorted(layers)})")
if layers - SUPPLY_LAYERS:
    fail(f"core supply wires on {sorted(layers - SUPPLY_LAYERS)}")
routing_top = block.getMaxRoutingLayer()
if routing_top > 0:
    name = db.getTech().findRoutingLayer(routing_top).getName()
    if name != "Metal5":
        fail(f"the database routes signals up to {name}")
print(f"signal layers up to {top_layer}, supply on {sorted(layers)}")

if failures:
    print(f"FLOORPLAN CHECK FAIL: {len(failures)} failures in {database}")
    sys.exit(1)
print(f"FLOORPLAN CHECK PASS: {database}")
