import json
import math
import os

import odb

# OUTLINE AND RING
# The die was set at RTL freeze by 53% utilization of the third sign-off
# run's areas (1,108,656 um2 of cells and 1,238,169 um2 of macros need a core
# of 2,104 um), and it does not move with later netlists.
DIE_SIDE = 2829.0
TARGET_UTILIZATION = 0.53
SEAL_RING = 70.0            # die edge to bond pad
BOND_PAD = 70.0
PAD_DEPTH = 180.0           # IO_LENGTH
PAD_WIDTH = 80.0
PAD_SITES = 22
CORE_MARGIN = 40.0          # pad inner edge to core, room for the supply ring
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# MACRO ROWS
SPINE = 150.0               # core west edge to the first macro column
# The gap carried 85.6% of its tracks on average and 94.1% at its peak at
# global route with 120 um, so it is widened by a third.
GAP = 160.0                 # aligned gap through rows B and C, between halos
HALO_BACK = 20.0            # back edges, ends and gap sides
HALO_PIN = 10.0             # pin edges, where read-data registers sit
# Neighbours in rows A and B stand apart by this much. Abutted, the macros'
# edge Metal1 and n-wells broke the kit's Metal1 spacing (M1.b) and its
# n-well spacing across different nets (NW.b1, 1.80 um) on every seam in the
# first sign-off run. The gap is a blockage, so no cell sits in it.
MACRO_GAP = 4.80
# Rows A and D keep only their back-edge halo to the core edge. Metal5 runs
# horizontally, so a macro row is a wall for north-south wires, and logic
# placed beyond an outer row reached channel 2 only around the row's ends
# (three to four times its distance in the first routed trial).
# Channel 1 holds the link FIFO and the line buffer's front end, the densest
# region of every placement so far, with its hot spot at the west end beside
# the link pads. It takes 60 um of the larger outline and channel 2 the rest.
NORTH_BAND = HALO_BACK      # core top to row A
CHANNEL_1 = 360.0           # row A pins to row B pins
SOUTH_BAND = HALO_BACK      # row D to core bottom
# The register block's central part (SPI handshake, decode, status and
# access rules) keeps to one box at the east end of channel 1, beside the SPI
# pads. Its wires to the units are registered at both ends.
REGS_REGION_SIZE = (200.0, 150.0)
REGS_REGION_MARGIN = 20.0   # east core edge to the box

ROW_A = ["u_ref_a0", "u_ref_a1", "u_ref_a2", "u_ref_a3"]
ROW_B_WEST = ["u_ref_b0", "u_ref_b1"]
ROW_B_EAST = ["u_ref_b2", "u_lut"]
ROW_C = ["u_scan0", "u_scan1"]
ROW_D = ["u_zone0", "u_zone1"]

# COMPACT DERIVATIVE
# The same chip on a 2,600 um die (FLOORPLAN_VARIANT=compact). Four small
# macros side by side need 1,681 um of the 1,880 um core, which leaves no
# room for a gap in that row, so the wall between the channels is made of
# the large macros: the scan buffers face channel 1 from row B and the zone
# banks face channel 2 from row C, with the gap between the pairs. Rows A
# and D hold the small macros end to end, and the reference buffers of line
# n-1 and the LUT face channel 2 from row D.
VARIANT = os.environ.get("FLOORPLAN_VARIANT", "chip")
COMPACT = {
    "die": 2600.0,
    "target_utilization": 0.70,
    "spine": 70.0,            # core west edge to rows B and C
    "gap": 180.0,             # between the halos of the large macros
    "channel_1": 310.0,
    "solver_box": (600.0, 360.0),
    "outer_west": 178.24,     # core west edge to rows A and D, which end at the east halo
    "rows": {"A": ["u_ref_a0", "u_ref_a1", "u_ref_a2", "u_ref_a3"],
             "B": ["u_scan0", "u_scan1"],
             "C": ["u_zone0", "u_zone1"],
             "D": ["u_ref_b0", "u_ref_b1", "u_ref_b2", "u_lut"]},
}

MACRO_PATH = {
    "u_ref_a0": "u_core.u_linebuf.u_ref_a0.u_macro",
    "u_ref_a1": "u_core.u_linebuf.u_ref_a1.u_macro",
    "u_ref_a2": "u_core.u_linebuf.u_ref_a2.u_macro",
    "u_ref_a3": "u_core.u_linebuf.u_ref_a3.u_macro",
    "u_ref_b0": "u_core.u_linebuf.u_ref_b0.u_macro",
    "u_ref_b1": "u_core.u_linebuf.u_ref_b1.u_macro",
    "u_ref_b2": "u_core.u_linebuf.u_ref_b2.u_macro",
    "u_scan0": "u_core.u_linebuf.u_scan0.u_macro",
    "u_scan1": "u_core.u_linebuf.u_scan1.u_macro",
    "u_lut": "u_core.u_density.u_lut.u_macro",
    "u_zone0": "u_core.u_mac_array.u_zone0.u_macro",
    "u_zone1": "u_core.u_mac_array.u_zone1.u_macro",
}

# PADS
# West and east are listed from south to north, north and south from west
# to east. link_clk and link_pause take the two north sites next to the
# north-west corner, and clk_core the middle of the east edge.
def bits(name, first, last):
    return [f"{name}_{bit}" for bit in range(first, last + 1)]

PADS = {
    "west": bits("link_data", 0, 5) + ["vdd_w0", "vss_w0"]
    + bits("link_data", 6, 11) + ["iovdd_w", "iovss_w"]
    + bits("link_data", 12, 17),
    "north": ["link_clk", "link_pause", "link_frame_0", "link_frame_1"]
    + bits("link_data", 18, 21) + ["vdd_n0", "vss_n0"]
    + bits("link_data", 22, 27) + ["iovdd_n", "iovss_n"]
    + bits("link_data", 28, 31),
    "east": bits("ofs_data", 0, 3) + ["vdd_e0", "vss_e0"]
    + bits("ofs_data", 4, 7) + ["ofs_strobe", "clk_core", "ofs_clk"]
    + ["iovdd_e", "iovss_e", "irq", "vdd_e1", "vss_e1"]
    + ["spi_miso", "spi_mosi", "spi_cs_n", "spi_sclk"],
    "south": ["test_mode", "scan_en", "rst_n", "bist_done", "vdd_s0", "vss_s0"]
    + bits("bist_fail", 0, 3) + ["iovdd_s", "iovss_s"]
    + bits("bist_fail", 4, 7) + ["vdd_s1", "vss_s1"]
    + bits("bist_fail", 8, 11),
}
PAD_ROW = {"west": "IO_WEST", "north": "IO_NORTH", "east": "IO_EAST", "south": "IO_SOUTH"}


def snap(value, grid):
    return round(value / grid) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def netlist_areas(block):
    """Standard-cell area with every flop as its scan twin, and macro area."""
    db = block.getDataBase()
    scan_twin = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
                 "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
    cells = 0.0
    macros = 0.0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isPad() or master.getName().startswith("sg13g2_IOPad"):
            continue
        # Synthesis buffers are removed at the floorplan.
        if master.getName().startswith("sg13g2_buf_"):
            continue
        name = scan_twin.get(master.getName())
        if name is not None:
            twin = db.findMaster(name)
            if twin is not None:
                master = twin
        area = master.getWidth() * master.getHeight() / 1e6
        if master.isBlock():
            macros += area
        else:
            cells += area
            count += 1
    return cells, macros, count


def macro_size(db, instance):
    inst = db.getChip().getBlock().findInst(MACRO_PATH[instance])
    if inst is None:
        raise SystemExit(f"floorplan: macro {MACRO_PATH[instance]} is not in the netlist")
    master = inst.getMaster()
    return master.getWidth() / 1000.0, master.getHeight() / 1000.0


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["SYNTH_ODB"])
    out = os.environ["FLOORPLAN_OUT"]
    os.makedirs(out, exist_ok=True)
    block = db.getChip().getBlock()

    # CORE SIZE
    cells, macros, count = netlist_areas(block)
    width = {name: macro_size(db, name)[0] for name in MACRO_PATH}
    height = macro_size(db, "u_ref_a0")[1]
    row_b = (sum(width[name] for name in ROW_B_WEST + ROW_B_EAST) + GAP + 2 * HALO_BACK
             + (len(ROW_B_WEST) - 1 + len(ROW_B_EAST) - 1) * MACRO_GAP)
    side_for_rows = SPINE + row_b + HALO_BACK
    target_utilization = TARGET_UTILIZATION
    die = DIE_SIDE
    if VARIANT == "compact":
        rows = COMPACT["rows"]
        row_b = width[rows["B"][0]] + 2 * HALO_BACK + COMPACT["gap"] + width[rows["B"][1]]
        widest = max(sum(width[name] for name in rows[row]) + (len(rows[row]) - 1) * MACRO_GAP
                     for row in ("A", "D"))
        side_for_rows = max(COMPACT["spine"] + row_b, COMPACT["outer_west"] + widest) + HALO_BACK
        target_utilization = COMPACT["target_utilization"]
        die = COMPACT["die"]
    elif VARIANT != "chip":
        raise SystemExit(f"floorplan: unknown variant {VARIANT}")
    side_for_utilization = math.sqrt((cells + macros) / target_utilization)
    ring_offset = SEAL_RING + BOND_PAD + PAD_DEPTH + CORE_MARGIN
    side_for_pads = PAD_SITES * PAD_WIDTH + 2 * (SEAL_RING + BOND_PAD + PAD_DEPTH) - 2 * ring_offset
    core_x = snap_up(ring_offset, SITE_WIDTH)
    core_y = snap_up(ring_offset, ROW_HEIGHT)
    core_width = math.floor((die - ring_offset - core_x) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    core_height = math.floor((die - ring_offset - core_y) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
    # The rows set the core's width only.
    need = max(side_for_utilization, side_for_pads)
    if min(core_width, core_height) + 1e-6 < need or core_width + 1e-6 < side_for_rows:
        raise SystemExit(f"floorplan: the {die:.0f} um die leaves a core of {core_width:.2f} x {core_height:.2f} um, "
                         f"below the {max(need, side_for_rows):.2f} um needed")
    core = (core_x, core_y, core_x + core_width, core_y + core_height)
    utilization = (cells + macros) / (core_width * core_height)

    # ROW POSITIONS
    top = core[3]
    row_a_y = snap(top - NORTH_BAND - height, ROW_HEIGHT)
    channel_1 = COMPACT["channel_1"] if VARIANT == "compact" else CHANNEL_1
    row_b_y = snap(row_a_y - channel_1 - height, ROW_HEIGHT)
    row_c_y = snap(row_b_y - 2 * HALO_BACK - height, ROW_HEIGHT)
    row_d_y = snap(core[1] + SOUTH_BAND, ROW_HEIGHT)
    channel_2 = row_c_y - (row_d_y + height)

    west = snap(core[0] + SPINE, SITE_WIDTH)
    gap_west = west + width["u_ref_b0"] + MACRO_GAP + width["u_ref_b1"]
    gap_east = snap_up(gap_west + 2 * HALO_BACK + GAP, SITE_WIDTH)
    placement = {}
    x = west
    for name in ROW_B_WEST:
        placement[name] = (x, row_b_y, "MX")
        x += width[name] + MACRO_GAP
    x = gap_east
    for name in ROW_B_EAST:
        placement[name] = (x, row_b_y, "MX")
        x += width[name] + MACRO_GAP
    placement["u_ref_a0"] = (west, row_a_y, "R0")
    placement["u_ref_a1"] = (west + width["u_ref_a0"] + MACRO_GAP, row_a_y, "R0")
    placement["u_ref_a2"] = (gap_east, row_a_y, "R0")
    placement["u_ref_a3"] = (gap_east + width["u_ref_a2"] + MACRO_GAP, row_a_y, "R0")
    placement["u_scan0"] = (snap(gap_west - width["u_scan0"], SITE_WIDTH), row_c_y, "R0")
    placement["u_scan1"] = (gap_east, row_c_y, "R0")
    placement["u_zone0"] = (snap(gap_west - width["u_zone0"], SITE_WIDTH), row_d_y, "MX")
    placement["u_zone1"] = (gap_east, row_d_y, "MX")
    row_names = {"A": ROW_A, "B": ROW_B_WEST + ROW_B_EAST, "C": ROW_C, "D": ROW_D}

    # Compact: the large macros in rows B and C either side of the gap, the
    # small ones end to end in rows A and D.
    if VARIANT == "compact":
        row_names = COMPACT["rows"]
        west = snap(core[0] + COMPACT["spine"], SITE_WIDTH)
        scan_west, scan_east = row_names["B"]
        zone_west, zone_east = row_names["C"]
        gap_west = west + width[scan_west]
        gap_east = snap_up(gap_west + 2 * HALO_BACK + COMPACT["gap"], SITE_WIDTH)
        placement = {scan_west: (west, row_b_y, "MX"), scan_east: (gap_east, row_b_y, "MX"),
                     zone_west: (snap(gap_west - width[zone_west], SITE_WIDTH), row_c_y, "R0"),
                     zone_east: (gap_east, row_c_y, "R0")}
        for row, y, orient in (("A", row_a_y, "R0"), ("D", row_d_y, "MX")):
            x = snap(core[0] + COMPACT["outer_west"], SITE_WIDTH)
            for name in row_names[row]:
                placement[name] = (x, y, orient)
                x += width[name] + MACRO_GAP
    for name, (x, y, orient) in placement.items():
        if x + width[name] + HALO_BACK > core[2] + 1e-6:
            raise SystemExit(f"floorplan: {name} does not fit the core width")

    # HALOS
    # Pins face down in R0 and up in MX. The pin edge keeps 10 um, every
    # other edge 20 um, and neighbours in a row keep only the gap between
    # them, which both halos cover.
    # Each halo is a hard placement blockage over the macro and its margins,
    # because a halo box in the database cannot keep a left margin wider than
    # the right one.
    halos = {}
    for name, (x, y, orient) in placement.items():
        left = right = HALO_BACK
        bottom, top_halo = (HALO_PIN, HALO_BACK) if orient == "R0" else (HALO_BACK, HALO_PIN)
        for other, (ox, oy, _) in placement.items():
            if other != name and abs(oy - y) < 1e-6:
                if abs(ox + width[other] + MACRO_GAP - x) < 1e-6:
                    left = MACRO_GAP
                if abs(x + width[name] + MACRO_GAP - ox) < 1e-6:
                    right = MACRO_GAP
        halos[name] = (left, bottom, right, top_halo)
    gap_blockage = (gap_west + HALO_BACK, row_c_y - HALO_PIN,
                    gap_east - HALO_BACK, row_b_y + height + HALO_PIN)
    # Rows B and C with their halos stand between the channels as one wall,
    # open at the gap and round both ends.
    wall_names = row_names["B"] + row_names["C"]
    wall = (min(placement[name][0] - halos[name][0] for name in wall_names), row_c_y - HALO_PIN,
            max(placement[name][0] + width[name] + halos[name][2] for name in wall_names),
            row_b_y + height + HALO_PIN)
    regs_east = snap(core[2] - REGS_REGION_MARGIN, SITE_WIDTH)
    regs_top = snap(row_a_y - HALO_PIN - ROW_HEIGHT, ROW_HEIGHT)
    regs_region = (snap(regs_east - REGS_REGION_SIZE[0], SITE_WIDTH),
                   snap(regs_top - REGS_REGION_SIZE[1], ROW_HEIGHT), regs_east, regs_top)

    # Compact: the solver's registers start in a box in channel 2 below the
    # zone bank east of the gap (flow/regs_region.tcl).
    solver_region = None
    if VARIANT == "compact":
        solver_top = snap(row_c_y - HALO_PIN - ROW_HEIGHT, ROW_HEIGHT)
        solver_region = (gap_east, snap(solver_top - COMPACT["solver_box"][1], ROW_HEIGHT),
                         snap(gap_east + COMPACT["solver_box"][0], SITE_WIDTH), solver_top)

    # OUTPUTS
    with open(os.path.join(out, "floorplan.mk"), "w") as file:
        file.write(f"export DIE_AREA = 0 0 {die:.2f} {die:.2f}\n")
        file.write("export CORE_AREA = " + " ".join(f"{value:.2f}" for value in core) + "\n")
        file.write("export REGS_REGION = " + " ".join(f"{value:.2f}" for value in regs_region) + "\n")
        file.write("export WALL_BOX = " + " ".join(f"{value:.2f}" for value in wall) + "\n")
        file.write("export GAP_BOX = " + " ".join(f"{value:.2f}" for value in gap_blockage) + "\n")
        if solver_region:
            file.write("export SOLVER_REGION = " + " ".join(f"{value:.2f}" for value in solver_region) + "\n")

    with open(os.path.join(out, "pads.tcl"), "w") as file:
        file.write(PADS_TCL_HEAD)
        for edge in ("north", "east", "south", "west"):
            names = " ".join(f"u_pad_{pad}" for pad in PADS[edge])
            file.write(f"place_pads -row {PAD_ROW[edge]} {names}\n")
        file.write(PADS_TCL_TAIL)

    # The flow's macro placer runs after macros.tcl and counts both the
    # blockages and the macros under them against the free area. On the
    # compact die that leaves too little for the cells (MPL-0065), so there
    # the blockages go into blockages.tcl, which the flow sources after it.
    macro_lines = []
    blockage_lines = []
    for name, (x, y, orient) in placement.items():
        macro_lines.append(f"place_macro -macro_name {MACRO_PATH[name]} -location {{{x:.2f} {y:.2f}}} "
                           f"-orientation {orient} -exact\n")
    for name, (x, y, orient) in placement.items():
        left, bottom, right, top_halo = halos[name]
        x1 = round((x - left) * 1000)
        y1 = round((y - bottom) * 1000)
        x2 = round((x + width[name] + right) * 1000)
        y2 = round((y + height + top_halo) * 1000)
        macro_lines.append(f"set inst [$block findInst {MACRO_PATH[name]}]\n")
        macro_lines.append("$inst setPlacementStatus FIRM\n")
        blockage_lines.append(f"odb::dbBlockage_create $block {x1} {y1} {x2} {y2}\n")
    x1, y1, x2, y2 = (round(value * 1000) for value in gap_blockage)
    blockage_lines.append("\n# The aligned gap between rows B and C carries buses only.\n")
    blockage_lines.append(f"odb::dbBlockage_create $block {x1} {y1} {x2} {y2}\n")
    with open(os.path.join(out, "macros.tcl"), "w") as file:
        file.writelines(macro_lines[:len(placement)])
        file.write("\nset block [ord::get_db_block]\n")
        if VARIANT == "chip":
            for index in range(len(placement)):
                file.writelines(macro_lines[len(placement) + 2 * index:len(placement) + 2 * index + 2])
                file.write(blockage_lines[index])
            file.writelines(blockage_lines[len(placement):])
        else:
            file.writelines(macro_lines[len(placement):])
    if VARIANT != "chip":
        with open(os.path.join(out, "blockages.tcl"), "w") as file:
            file.write("set block [ord::get_db_block]\n")
            file.writelines(blockage_lines)

    plan = {
        "die": die,
        "core": core,
        "cells_area_um2": cells,
        "macros_area_um2": macros,
        "cells": count,
        "planned_utilization": utilization,
        "target_utilization": target_utilization,
        "variant": VARIANT,
        "channel_1_um": channel_1,
        "channel_2_um": channel_2,
        "macros": {name: {"instance": MACRO_PATH[name], "x": x, "y": y, "orient": orient,
                          "width": width[name], "height": height, "halo": halos[name]}
                   for name, (x, y, orient) in placement.items()},
        "rows": row_names,
        "gap": gap_blockage,
        "wall": wall,
        "regs_region": regs_region,
        "solver_region": solver_region,
        "pads": PADS,
    }
    with open(os.path.join(out, "plan.json"), "w") as file:
        json.dump(plan, file, indent=2)

    print(f"floorplan: {count} cells, {cells:.0f} um2 of cells, {macros:.0f} um2 of macros")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um (utilization {side_for_utilization:.0f}, "
          f"rows {side_for_rows:.0f}, pads {side_for_pads:.0f}), die {die:.0f} um, "
          f"utilization {100 * utilization:.1f}%, channel 2 {channel_2:.0f} um")


PADS_TCL_HEAD = """\
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

"""

PADS_TCL_TAIL = """
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
global_connect
"""


main()
