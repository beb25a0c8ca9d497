#!/usr/bin/env python3
# ==============================================================================
# bad_copy.py    Release 1.3's GDS with a shape on Activ and Metal3
# ==============================================================================

import sys

import klayout.db as db

# A 2 um square on each layer in the die's south-west corner, outside the
# seal ring where neither layer has a shape, so the whole square shows in the
# XOR. Further arguments pick other layers (30/0 alone for an allowed change).
if len(sys.argv) < 3:
    sys.exit("usage: bad_copy.py SOURCE_GDS OUTPUT_GDS [LAYER/DATATYPE ...]")
layers = sys.argv[3:] or ["1/0", "30/0"]

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for offset, pair in enumerate(layers):
    layer, datatype = (int(part) for part in pair.split("/"))
    bottom = 10 + 4 * offset
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(10, bottom, 12, bottom + 2))
layout.write(sys.argv[2])
