#!/usr/bin/env python3
"""Power by unit and by kind of cell from a sign-off power table.

Reads the sign-off power check's per-instance table (power/instances.tsv in
the sign-off run's folder: instance, cell, internal, switching, leakage and
total power in watts) and prints reStructuredText tables for the project's
power record: power by kind of cell (clock tree buffers, registers, clock
gates, hold delay cells, other logic, SRAMs, pads) and by unit.

A clock tree buffer (named clkbuf*, clkfar*, clkfan*, clkgate_bal*,
link_port_clkbuf* by the tree builder and flow/post_cts.tcl) counts to the
unit whose gated clock net its name carries, and to "shared tree" otherwise.
Any other instance counts to the unit of its u_core.u_NAME prefix; pads,
spares and the cells that flat synthesis and the flow leave unnamed (most
logic gates, repair buffers, hold cells, fill, taps, decap, diodes) count
apart.

Usage: power_units.py INSTANCES_TSV [LABEL]
Exits with an error on a missing file, a short line or a number it cannot read.
"""
import re
import sys
from collections import defaultdict

CLOCK_NAMES = ("clkbuf", "clkfar", "clkfan", "clkgate_bal", "link_port_clkbuf")


def kind_of(instance, cell):
    if instance.startswith(CLOCK_NAMES):
        return "clock tree buffers"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll", "sg13g2_dlh")):
        return "registers and latches"
    if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gates"
    if cell.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    return "other logic"


def unit_of(instance):
    match = re.search(r"u_core\.(u_[a-z0-9_]+)", instance)
    if match:
        return match.group(1)
    if instance.startswith(CLOCK_NAMES):
        return "shared tree"
    if instance.startswith("u_pad"):
        return "pad ring"
    if instance.startswith("spare_"):
        return "spare cells"
    return "unnamed cells"


def table(title, rows, total):
    lines = [".. list-table:: " + title, "   :header-rows: 1", "",
             "   * - " + title.split(" by ")[-1], "     - instances", "     - mW", "     - share"]
    for name, (count, watts) in sorted(rows.items(), key=lambda item: -item[1][1]):
        lines += ["   * - " + name, "     - {:,}".format(count), "     - {:.2f}".format(watts * 1e3),
                  "     - {:.1f}%".format(100.0 * watts / total)]
    lines += ["   * - total", "     - {:,}".format(sum(c for c, _ in rows.values())),
              "     - {:.2f}".format(total * 1e3), "     - 100%"]
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) == 3 else path
    kinds = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("%s: unexpected header %r" % (path, header))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
            instance, cell = fields[0], fields[1]
            try:
                watts = float(fields[-1])
            except ValueError:
                sys.exit("%s:%d: cannot read %r" % (path, number, fields[-1]))
            for key, store in ((kind_of(instance, cell), kinds), (unit_of(instance), units)):
                store[key][0] += 1
                store[key][1] += watts
            total += watts
    if total <= 0.0:
        sys.exit("%s: no power in the table" % path)
    print("Power of " + label + " (made by scripts/power_units.py from power/instances.tsv)")
    print()
    print(table("Power by kind", {k: tuple(v) for k, v in kinds.items()}, total))
    print()
    print(table("Power by unit", {k: tuple(v) for k, v in units.items()}, total))


if __name__ == "__main__":
    main()
