import sys

import klayout.db as kdb

# Two TopMetal2 lines side by side, 200 um long. The kit's rule TM2.bR asks
# for 5.0 um between them when one is wider than 5.0 um and they run side by
# side for more than 50 um; its rule TM2.b asks for 2.0 um between any two.
#   close:  10 um lines 3.0 um apart, as the core ring had: breaks TM2.bR
#   mixed:  a 10 um line and a 2.2 um line 3.0 um apart: breaks TM2.bR
#   apart:  10 um lines 5.0 um apart: meets both rules
#   narrow: 2.2 um lines 3.0 um apart, as the straps: meets both rules
#   short:  10 um lines 3.0 um apart for 40 um only: meets both rules
# Each value is (lower width, upper width, space, length) in um.
VARIANTS = {"close": (10.0, 10.0, 3.0, 200.0), "mixed": (10.0, 2.2, 3.0, 200.0), "apart": (10.0, 10.0, 5.0, 200.0),
            "narrow": (2.2, 2.2, 3.0, 200.0), "short": (10.0, 10.0, 3.0, 40.0)}

variant, path = sys.argv[1:3]
lower, upper, space, length = VARIANTS[variant]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_case")
TOPMETAL2 = layout.layer(134, 0)
top.shapes(TOPMETAL2).insert(kdb.DBox(0.0, 0.0, length, lower))
top.shapes(TOPMETAL2).insert(kdb.DBox(0.0, lower + space, length, lower + space + upper))
layout.write(path)
