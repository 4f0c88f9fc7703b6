import sys

import klayout.db as kdb

# Each gate is 0.2 um2, so a Metal1 wire 0.2 um wide and L um long gives a
# ratio of about L.
variant, path = sys.argv[1:3]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
ACTIV = layout.layer(1, 0)
GATPOLY = layout.layer(5, 0)
CONT = layout.layer(6, 0)
METAL1 = layout.layer(8, 0)
METAL2 = layout.layer(10, 0)
VIA1 = layout.layer(19, 0)


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))


def diode(x, y):
    box(ACTIV, x + 2.0, y + 1.0, x + 3.0, y + 2.0)
    box(CONT, x + 2.42, y + 1.42, x + 2.58, y + 1.58)


def gate(x, y, length, protection=None, field=0.0):
    box(ACTIV, x, y, x + 1.0, y + 1.0)
    box(GATPOLY, x + 0.4, y - 0.3, x + 0.6, y + 1.6)
    box(GATPOLY, x + 0.3, y + 1.3, x + 0.7, y + 1.7 + field)
    box(CONT, x + 0.42, y + 1.42, x + 0.58, y + 1.58)
    box(METAL1, x + 0.4, y + 1.4, x + 0.6, y + 1.4 + length)
    if protection == "metal1":
        diode(x, y)
        box(METAL1, x + 0.6, y + 1.4, x + 2.6, y + 1.6)
    if protection == "metal2":
        diode(x, y)
        box(METAL1, x + 2.4, y + 1.4, x + 2.6, y + 3.0)
        box(VIA1, x + 0.405, y + 2.6, x + 0.595, y + 2.79)
        box(VIA1, x + 2.405, y + 2.6, x + 2.595, y + 2.79)
        box(METAL2, x + 0.35, y + 2.5, x + 2.65, y + 2.9)


# CLEAN
# Under the limit, just over it (may stand), and protected on Metal1.
gate(0, 0, 150)
gate(10, 0, 210)
gate(20, 0, 1000, "metal1")

# DAMAGE
if variant == "ratio":
    gate(30, 0, 300)
if variant == "upper":
    gate(30, 0, 500, "metal2")
if variant == "poly":
    gate(30, 0, 10, field=100.0)

layout.write(path)
