"""Wide TopMetal2 spacing on a GDS: the kit's rule TM2.bR.

The kit's layout rules (section TopMetal2, rule TM2.bR) ask for a minimum
space beside a TopMetal2 line wider than TM2_bR_w over a parallel run of more
than TM2_bR_cr. The kit's KLayout deck writes the rule as a separation check
between the layer and its own wide part, which finds no marker even on two
separate 10 um lines 3 um apart (tests/cases/flow_checks, case close), and the
sign-off command's deck run reports none. This check stands in for it.

A space or notch of the layer under TM2_bR, measured by projection, with a
projected run of more than TM2_bR_cr, is a violation when the run lies on the
edge of a part that is wider than TM2_bR_w on at least one side. The values
and the layer number are read from the kit at run time.

Usage: python3 check_topmetal2.py GDS TOPCELL
Exits 0 only when the rule's check ran and found no violation.
"""
import json
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb


def fail(message, gds="(none)"):
    print(f"FAIL {message}")
    print(f"TOPMETAL2 CHECK FAIL: {gds}")
    sys.exit(1)


def kit_rules():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    drc = Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    deck, values = drc / "rule_decks/layers_def.drc", drc / "rule_decks/sg13g2_tech_default.json"
    for path in (deck, values):
        if not path.is_file():
            fail(f"no kit file {path}")
    match = re.search(r"^\s*topmetal2_drw\s*=\s*get_polygons\((\d+),\s*(\d+)\)", deck.read_text(), re.M)
    if not match:
        fail(f"{deck} names no TopMetal2 drawing layer")
    rules = json.loads(values.read_text()).get("drc_rules", {})
    try:
        space, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    except (KeyError, TypeError, ValueError):
        fail(f"{values} lacks TM2_bR, TM2_bR_w or TM2_bR_cr")
    return (int(match.group(1)), int(match.group(2))), space, width, run


def main():
    if len(sys.argv) != 3:
        fail("usage: check_topmetal2.py GDS TOPCELL")
    gds, name = sys.argv[1:3]
    (number, datatype), space, width, run = kit_rules()
    if not Path(gds).is_file():
        fail(f"no GDS at {gds}", gds)
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}", gds)
    top = layout.cell(name)
    if top is None:
        fail(f"{gds} has no cell {name}", gds)
    dbu = layout.dbu
    index = layout.find_layer(number, datatype)
    if index is None:
        fail(f"{gds} has no TopMetal2 layer {number}/{datatype}", gds)

    metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    shapes = metal.count()
    if shapes == 0:
        fail(f"{gds} has no TopMetal2 shape in {name}", gds)
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()

    # Spaces and notches under the rule's space with a projected run over the
    # rule's length; every pair with a run of over that length on a wide part.
    pairs = metal.space_check(round(space / dbu), False, kdb.Region.Projection, None,
                              round(run / dbu) + 1, None)
    violations = []
    for pair in pairs.each():
        runs = []
        for edge in (pair.first, pair.second):
            on_wide = kdb.Edges([edge]) & wide_edges
            runs.append(sum(part.length() for part in on_wide.each()) * dbu)
        if max(runs) > run:
            box = pair.bbox()
            violations.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                               max(edge.length() for edge in (pair.first, pair.second)) * dbu))

    print(f"TopMetal2 {number}/{datatype} of {name} in {gds}: {shapes} merged shapes, "
          f"{wide.count()} parts wider than {width:g} um")
    print(f"rule TM2.bR: {space:g} um beside a line wider than {width:g} um over a run of more than {run:g} um")
    print(f"spaces under {space:g} um with a run over {run:g} um: {pairs.count()}, on a wide part: {len(violations)}")
    for x, y, distance, length in sorted(violations):
        print(f"TM2.bR violation at ({x:.2f}, {y:.2f}): space {distance:.2f} um over {length:.2f} um")
    if violations:
        print(f"TOPMETAL2 CHECK FAIL: {len(violations)} TM2.bR violations in {gds}")
        sys.exit(1)
    print(f"TOPMETAL2 CHECK PASS: {gds}")


if __name__ == "__main__":
    main()
