import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_fill_ring")

# METAL2 FILL

# A piece whose two inner corners stand 0.99985 um apart across its neck,
# under the 1 um of M2Fil.a1. Its shape is that of a piece cut from a
# routed layout.
neck = [(0, 0), (0, 1.615), (1.075, 1.615), (1.075, 3.4), (2.875, 3.4), (2.875, 1.065), (1.91, 1.065), (1.91, 0)]
piece = db.DPolygon([db.DPoint(x + 20.0, y + 20.0) for x, y in neck])
top.shapes(layout.layer(10, 22)).insert(piece)

# TOPMETAL2 LINES

# Two lines 10 um wide and 100 um long, 4 um apart, under the 5 um of
# TM2.bR.
for bottom in (40.0, 54.0):
    top.shapes(layout.layer(134, 0)).insert(db.DBox(10.0, bottom, 110.0, bottom + 10.0))
layout.write(sys.argv[1])
