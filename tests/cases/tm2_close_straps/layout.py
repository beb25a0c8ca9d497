#!/usr/bin/env python3
# ==============================================================================
# layout.py    TopMetal2 strap 4 um beside a 6 um line
# ==============================================================================

import sys

import klayout.db as db

# Pairs of lines in um (x0, y0, x1, y1). Only the first pair breaks TM2.bR,
# the others sit just inside its limits.
LINES = [
    ((0, 0, 200, 6), (0, 10, 200, 13)),        # 6 um line, 4 um gap, 200 um run
    ((0, 100, 200, 106), (0, 111, 200, 114)),  # 5 um gap
    ((0, 200, 200, 206), (0, 210, 40, 213)),   # 40 um run
    ((0, 300, 200, 305), (0, 309, 200, 312)),  # line exactly 5 um wide
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_straps")
metal = layout.layer(134, 0)
for pair in LINES:
    for x0, y0, x1, y1 in pair:
        top.shapes(metal).insert(db.DBox(x0, y0, x1, y1))
layout.write(sys.argv[1])
