import argparse
import math
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db

# FILL PATTERNS
# Sizes in um. A metal tile is at most 5 um on a side (MFil.a2), and a top
# metal tile 5 to 10 um (TMxFil.a, TMxFil.a1). Spacing to existing metal is
# above the minimum (MFil.c 0.42 um, TMxFil.c 3 um) to keep the coupling to
# signal wires small. Every other metal layer is shifted by half a pitch, so
# tiles do not stack.
#
# Between sparse wires, where no tile fits, the free space itself is cut
# into pieces. The fit of a layer gives the spacing to metal and to the
# tiles, the grid of the cuts and their width, which is at least the 0.42 um
# between fill shapes of MFil.b. Wider cuts keep the upper layers under the
# 60% global density of Mn.k. Pieces narrower than FIT_WIDTH (MFil.a1) or
# closer than the cut are dropped.
FIT_WIDTH = 1.0
DENSE_FIT = (0.5, 5.0, 0.6)
SPARSE_FIT = (0.6, 5.0, 1.6)
METALS = {
    "Metal1": dict(layer=8, tile=(4.0, 4.0), pitch=(4.8, 4.8), space=1.0, shift=False, fit=DENSE_FIT),
    "Metal2": dict(layer=10, tile=(3.0, 3.0), pitch=(4.2, 4.2), space=1.5, shift=True, fit=DENSE_FIT),
    "Metal3": dict(layer=30, tile=(3.0, 3.0), pitch=(4.6, 4.6), space=2.0, shift=False, fit=DENSE_FIT),
    "Metal4": dict(layer=50, tile=(3.0, 3.0), pitch=(4.6, 4.6), space=2.0, shift=True, fit=SPARSE_FIT),
    "Metal5": dict(layer=67, tile=(3.0, 3.0), pitch=(4.6, 4.6), space=2.0, shift=False, fit=SPARSE_FIT),
    "TopMetal1": dict(layer=126, tile=(5.0, 10.0), pitch=(8.5, 13.5), space=3.5, shift=False, fit=None),
    "TopMetal2": dict(layer=134, tile=(10.0, 5.0), pitch=(13.5, 8.5), space=3.5, shift=True, fit=None),
}

# Activ and GatPoly fill are stacked. Each GatPoly tile covers its Activ
# tile with 0.2 um to spare, which meets the end cap of GFil.j, and the
# tiles keep 0.8 um apart (GFil.c). FRONT_SPACE covers AFil.c, AFil.d,
# GFil.d and GFil.e to anything of a cell, since it is kept from the outline.
GATPOLY_TILE = 4.9
ACTIV_INSET = 0.2
FRONT_PITCH = 5.7
FRONT_SPACE = 1.2
SEAL_SPACE = 5.0          # all fill to the seal ring (Seal.b asks 4.9 of Activ)
TRANS_SPACE = 5.0         # all fill to TRANS (TMxFil.d asks 4.9)
FILL_DATATYPE = 22
TILE = 100.0              # work unit of one process

# LAYERS
ACTIV, GATPOLY, NOFILL, SLIT, PIN = 1, 5, 23, 24, 2
ACTIV_MASK = (1, 20)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
BOUNDARY = 4
DIE_BOUNDARY = (189, 4)
DFPAD = (41, 0)
CUTS = {19, 29, 49, 66, 125, 133}
NOT_FRONT = {*(spec["layer"] for spec in METALS.values()), *CUTS, 9, 41, 63, 189, 235}
# The pad ring takes no fill at all.
IO_CELL = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)$|bondpad_\w+$")
# The row fill cells hold little more than the rails, so metal fill is kept
# from their shapes rather than from their outlines.
ROW_FILL_CELL = re.compile(r"sg13g2_fill_\d+$")

layout = None
top = None
outlined = []
metal_outlined = []
front_layers = []
outline_layers = {}
domain = None


def um(value):
    return round(value / layout.dbu)


# SEAL RING
def make_seal_ring(die, folder):
    """Run the kit's generator for the die and return its layout, flat."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    output = os.path.join(folder, "sealring.gds")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "tech", "scripts", "sealring.py"),
               "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}",
               "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}",
               "-rd", f"output={output}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        sys.exit(f"gds_finish: the seal ring generator failed:\n{result.stdout}{result.stderr}")
    seal = db.Layout()
    seal.read(output)
    cell = seal.top_cell()
    cell.flatten(True)
    return seal, cell


def merge_seal_ring(seal, cell):
    if abs(seal.dbu - layout.dbu) > 1e-9:
        sys.exit("gds_finish: the seal ring and the design differ in database unit")
    added = 0
    for index in seal.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        top.shapes(layout.layer(seal.get_info(index))).insert(shapes)
        added += shapes.size()
    return added


def seal_margins(seal, cell):
    """Clearance from the seal ring to the design, on each side and at the corners."""
    ring = db.Region(cell.shapes(seal.find_layer(*EDGE_SEAL))).merged()
    inner = ring.holes().bbox()
    die, depth = top.bbox(), um(150.0)
    strips = [db.Box(die.left, die.bottom, die.left + depth, die.top), db.Box(die.right - depth, die.bottom, die.right, die.top),
              db.Box(die.left, die.bottom, die.right, die.bottom + depth), db.Box(die.left, die.top - depth, die.right, die.top)]
    near = db.Region()
    for strip in strips:
        for instance in top.each_touching_inst(strip):
            near.insert(instance.bbox())
        for index in layout.layer_indexes():
            if layout.get_info(index).layer != DIE_BOUNDARY[0]:
                shapes = top.begin_shapes_rec_touching(index, strip)
                shapes.max_depth = 0
                near.insert(shapes)
    # Shapes from the DEF carry net properties, which would keep them apart in a merge.
    near.remove_properties()
    near = near.merged()
    pairs = ring.separation_check(near, um(100.0))
    box = near.bbox()
    sides = {"west": box.left - inner.left, "south": box.bottom - inner.bottom,
             "east": inner.right - box.right, "north": inner.top - box.top}
    closest = min((pair.distance() for pair in pairs.each()), default=um(100.0))
    inside = near.inside(ring.holes()).count() == near.count()
    return inner, sides, closest, inside


# CELL OUTLINES
def outline_layer_for(name):
    return layout.layer(db.LayerInfo(f"outline_{name}"))


def classify_cells():
    """Cells whose outline keeps fill out: every cell with a boundary, device layers or a bond pad, but no via."""
    front = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in NOT_FRONT]
    marks = front + [layout.layer(*DIE_BOUNDARY), layout.layer(*DFPAD)]
    found = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in found and any(not cell.bbox(index).empty() for index in marks):
            found.append(cell.cell_index())
    return found


def draw_outlines():
    layers = {"front": outline_layer_for("front")}
    for name in METALS:
        layers[name] = outline_layer_for(name)
    owners = {}
    for index in outlined:
        cell = layout.cell(index)
        owned = ["front"]
        for name, spec in METALS.items() if not ROW_FILL_CELL.match(cell.name) else ():
            drawn = [layout.find_layer(spec["layer"], datatype) for datatype in (0, PIN)]
            if IO_CELL.match(cell.name) or any(layer is not None and not cell.bbox(layer).empty() for layer in drawn):
                owned.append(name)
        owners[index] = owned
    # Outlines are stored grown by the layer's spacing, so that a work unit
    # needs no sizing of them.
    grow = {"front": um(FRONT_SPACE), **{name: um(spec["space"]) for name, spec in METALS.items()}}
    for instance in top.each_inst():
        for name in owners.get(instance.cell_index, ()):
            top.shapes(layers[name]).insert(instance.bbox().enlarged(grow[name], grow[name]))
    return layers


def layers_of(*pairs):
    found = []
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found.append(index)
    return found


def gather(indexes, box, unselected):
    region = db.Region()
    region.merged_semantics = False
    if indexes:
        shapes = db.RecursiveShapeIterator(layout, top, indexes, box, False)
        shapes.unselect_cells(unselected)
        region.insert(shapes)
        region.remove_properties()
    return region


def outlines(name, box):
    shapes = top.begin_shapes_rec_touching(outline_layers[name], box)
    shapes.max_depth = 0
    region = db.Region(shapes)
    region.merged_semantics = False
    return region


def grid(tile, size, pitch, offset):
    """Tiles of the pattern whose lower left corner lies in this work unit."""
    width, height = (um(value) for value in size)
    step_x, step_y = (um(value) for value in pitch)
    offset_x, offset_y = offset
    region = db.Region()
    first_x = math.ceil((tile.left - offset_x) / step_x)
    first_y = math.ceil((tile.bottom - offset_y) / step_y)
    for row in range(first_y, math.ceil((tile.top - offset_y) / step_y)):
        for column in range(first_x, math.ceil((tile.right - offset_x) / step_x)):
            x, y = offset_x + column * step_x, offset_y + row * step_y
            region.insert(db.Box(x, y, x + width, y + height))
    return region


def area_in(indexes, tile):
    region = db.Region()
    for index in indexes:
        region.insert(db.RecursiveShapeIterator(layout, top, index, tile, True))
    return (region & db.Region(tile)).area()


# FILL OF ONE WORK UNIT
def fill_unit(tile):
    """Fill shapes whose lower left corner lies in this work unit.

    Metal tiles are also worked out for a margin around the unit, since the
    pieces between wires keep their distance from the neighbours' tiles too.
    """
    found, before = {}, {}
    reach = um(12.0)
    margin = tile.enlarged(reach, reach)
    search = tile.enlarged(2 * reach, 2 * reach)
    outside = db.Region(search.enlarged(reach, reach)) - domain
    trans = gather(layers_of(TRANS), search, outlined).sized(um(TRANS_SPACE))
    origin = top.bbox().p1

    # ACTIV AND GATPOLY
    # Keep-out shapes are grown one by one and never merged, since a test of
    # interaction needs no merge.
    keep = gather(front_layers, search, outlined).sized(um(FRONT_SPACE)) + outlines("front", search) + outside + trans
    keep.merged_semantics = False
    offset = (origin.x + um(FRONT_SPACE), origin.y + um(FRONT_SPACE))
    gatpoly = grid(tile, (GATPOLY_TILE, GATPOLY_TILE), (FRONT_PITCH, FRONT_PITCH), offset)
    gatpoly = gatpoly.not_interacting(keep)
    found[(GATPOLY, FILL_DATATYPE)] = gatpoly
    found[(ACTIV, FILL_DATATYPE)] = gatpoly.sized(-um(ACTIV_INSET))
    before["Activ"] = area_in(layers_of((ACTIV, 0), ACTIV_MASK, (ACTIV, FILL_DATATYPE)), tile)
    before["GatPoly"] = area_in(layers_of((GATPOLY, 0), (GATPOLY, FILL_DATATYPE)), tile)

    # METALS
    for name, spec in METALS.items():
        number = spec["layer"]
        drawn = layers_of(*((number, datatype) for datatype in (0, PIN, FILL_DATATYPE, NOFILL, SLIT)), NO_METAL_FILL)
        shapes = gather(drawn, search, metal_outlined)
        fixed = outlines(name, search) + outside + trans
        keep = shapes.sized(um(spec["space"])) + fixed
        keep.merged_semantics = False
        step_x, step_y = (um(value) for value in spec["pitch"])
        offset = (origin.x + step_x // 2 * spec["shift"], origin.y + step_y // 2 * spec["shift"])
        large = grid(margin, spec["tile"], spec["pitch"], offset).not_interacting(keep)
        found[(number, FILL_DATATYPE)] = owned(large, tile)
        if spec["fit"]:
            found[(number, FILL_DATATYPE)] += fit(search, tile, shapes, large, fixed, *spec["fit"])
        before[name] = area_in(layers_of((number, 0), (number, FILL_DATATYPE)), tile)

    shapes = {layer: [(points(polygon.each_point_hull()), [points(polygon.each_point_hole(hole)) for hole in range(polygon.holes())])
                      for polygon in region.each()] for layer, region in found.items()}
    return tile, shapes, before


def points(sequence):
    return [(point.x, point.y) for point in sequence]


def polygon_of(hull, holes):
    polygon = db.Polygon([db.Point(*point) for point in hull])
    for hole in holes:
        polygon.insert_hole([db.Point(*point) for point in hole])
    return polygon


def fit(search, tile, shapes, large, fixed, space, cell, cut):
    """Pieces of the free space that the tiles leave, in this work unit."""
    space, half_cut = um(space), um(cut) // 2
    keep = shapes.sized(space) + large.sized(space) + fixed
    # Closing the keep-out leaves no two pieces closer than the cut.
    keep = keep.sized(half_cut).sized(-half_cut)
    step = um(cell)
    cuts = db.Region()
    for x in range(search.left // step * step, search.right + step, step):
        cuts.insert(db.Box(x - half_cut, search.bottom, x + half_cut, search.top))
    for y in range(search.bottom // step * step, search.top + step, step):
        cuts.insert(db.Box(search.left, y - half_cut, search.right, y + half_cut))
    free = db.Region(search) - keep - cuts
    half_width = um(FIT_WIDTH) // 2
    free = free.sized(-half_width).sized(half_width) & free
    # Opening can split a piece at a narrow neck and leave the halves too
    # close, and slanted wires leave corners too narrow. Such pieces are dropped.
    faults = free.width_check(um(FIT_WIDTH)).polygons(1) + free.space_check(2 * half_cut).polygons(1)
    return owned(free.not_interacting(faults), tile)


def owned(region, tile):
    """The tiles whose lower left corner lies in the work unit."""
    kept = db.Region()
    for polygon in region.each():
        corner = polygon.bbox().p1
        if tile.left <= corner.x < tile.right and tile.bottom <= corner.y < tile.top:
            kept.insert(polygon)
    return kept


# DENSITY REPORT
DENSITY = {"Activ": (ACTIV, FILL_DATATYPE), "GatPoly": (GATPOLY, FILL_DATATYPE),
           **{name: (spec["layer"], FILL_DATATYPE) for name, spec in METALS.items()}}


def windows(die, size, step):
    """The kit's density windows, with the last row and column put against the far edge."""
    size = min(size, die.width(), die.height())

    def starts(low, high):
        points = list(range(low, high - size + 1, step))
        if not points or points[-1] + size < high:
            points.append(high - size)
        return points
    return [db.Box(x, y, x + size, y + size) for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


def density_report(die, units, filled):
    window_boxes = windows(die, um(800.0), um(400.0))
    window_area = window_boxes[0].area()
    print("gds_finish: density over the die, and the lowest and highest of the 800 um windows")
    for name, layer in DENSITY.items():
        totals = {"before": 0.0, "after": 0.0}
        local = {"before": [0.0] * len(window_boxes), "after": [0.0] * len(window_boxes)}
        for tile, before in units:
            added = sum(polygon.area() for polygon in filled[tile.left, tile.bottom].get(layer, ()))
            for when, area in (("before", before[name]), ("after", before[name] + added)):
                totals[when] += area
                for at, window in enumerate(window_boxes):
                    if window.contains(tile.center()):
                        local[when][at] += area
        share = {when: {"die": 100 * value / die.area(),
                        "low": 100 * min(local[when]) / window_area,
                        "high": 100 * max(local[when]) / window_area} for when, value in totals.items()}
        lowest = window_boxes[local["after"].index(min(local["after"]))].to_dtype(layout.dbu)
        print(f"  {name:10s} {share['before']['die']:5.1f}% -> {share['after']['die']:5.1f}%   "
              f"windows {share['before']['low']:5.1f}..{share['before']['high']:5.1f}% -> "
              f"{share['after']['low']:5.1f}..{share['after']['high']:5.1f}%, lowest at ({lowest.left:.0f}, {lowest.bottom:.0f})")


# MAIN
def main():
    global layout, top, outlined, metal_outlined, front_layers, outline_layers, domain
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    layout = db.Layout()
    layout.read(args.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_finish: {args.input} has {len(tops)} top cells, and the design's must be the only one")
    top = tops[0]
    boundary = layout.find_layer(*DIE_BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        sys.exit(f"gds_finish: {top.name} has no die boundary on {DIE_BOUNDARY[0]}/{DIE_BOUNDARY[1]}")
    die = db.Region(top.shapes(boundary)).bbox()
    if layout.find_layer(*EDGE_SEAL) is not None and not top.bbox(layout.find_layer(*EDGE_SEAL)).empty():
        sys.exit(f"gds_finish: {args.input} has a seal ring already")
    for layer in DENSITY.values():
        index = layout.find_layer(*layer)
        if index is not None and not top.bbox(index).empty():
            sys.exit(f"gds_finish: {args.input} has fill on {layer[0]}/{layer[1]} already")
    cells, instances = layout.cells(), top.child_instances()
    shapes = {index: top.shapes(index).size() for index in layout.layer_indexes()}
    print(f"gds_finish: {top.name}, die {die.to_dtype(layout.dbu)}, {instances} instances")

    seal, seal_cell = make_seal_ring(die.to_dtype(layout.dbu), args.work)
    inner, sides, closest, inside = seal_margins(seal, seal_cell)
    added = merge_seal_ring(seal, seal_cell)
    if not inside:
        sys.exit("gds_finish: the seal ring overlaps the design")
    print(f"gds_finish: seal ring of {added} shapes, inner edge {inner.to_dtype(layout.dbu)}")
    print("gds_finish: seal ring to the design " + ", ".join(f"{side} {value * layout.dbu:.2f} um" for side, value in sides.items())
          + f", closest {closest * layout.dbu:.2f} um")

    ring = db.Region(top.shapes(layout.layer(*EDGE_SEAL))).merged()
    domain = ring.holes().sized(-um(SEAL_SPACE))
    outlined = classify_cells()
    metal_outlined = [index for index in outlined if not ROW_FILL_CELL.match(layout.cell(index).name)]
    outline_layers = draw_outlines()
    front_layers = [index for index in layout.layer_indexes() if index not in outline_layers.values()
                    and layout.get_info(index).layer not in NOT_FRONT and layout.get_info(index).datatype != BOUNDARY]
    layout.update()
    print(f"gds_finish: {len(outlined)} cell masters keep fill out by their outlines")

    # Work units are spread over processes that share the layout as forked.
    step = um(TILE)
    units = [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
             for y in range(die.bottom, die.top, step) for x in range(die.left, die.right, step)]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(fill_unit, units, chunksize=4)
    print(f"gds_finish: {len(units)} work units filled in {time.time() - started:.0f} s")

    filled = {}
    counts = {}
    for tile, pieces, before in results:
        polygons = {layer: [polygon_of(*shape) for shape in found] for layer, found in pieces.items()}
        filled[tile.left, tile.bottom] = polygons
        for layer, found in polygons.items():
            target = top.shapes(layout.layer(*layer))
            for polygon in found:
                target.insert(polygon)
            counts[layer] = counts.get(layer, 0) + len(found)
    print("gds_finish: fill tiles " + ", ".join(f"{number}/{datatype} {count}" for (number, datatype), count in sorted(counts.items())))
    density_report(die, [(tile, before) for tile, _, before in results], filled)

    for index in outline_layers.values():
        layout.delete_layer(index)
    if layout.cells() != cells or top.child_instances() != instances:
        sys.exit("gds_finish: the cells of the design changed")
    for index, count in shapes.items():
        if top.shapes(index).size() < count:
            sys.exit(f"gds_finish: shapes on {layout.get_info(index)} were lost")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)
    print(f"gds_finish: wrote {args.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
