import sys

import klayout.db as db

# LAYOUT

# 300 x 200 um, cut in two columns at x = 150 um. One small Activ square
# lies in the left core. The other, at x = 150.5 um, lies in both clips but
# in the right core only, so the tiles must count two Act.d markers. A
# frame cell, checked whole, holds a third, which its own run counts and
# the left tile counts again.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_top")
square = layout.create_cell("small_activ")
activ = layout.layer(1, 0)
metal1 = layout.layer(8, 0)
square.shapes(activ).insert(db.DBox(0, 0, 0.2, 0.2))  # 0.04 um2, under Act.d's 0.122
for x, y in ((50.0, 50.0), (150.5, 100.0)):
    top.insert(db.DCellInstArray(square.cell_index(), db.DTrans(db.DVector(x, y))))

# FRAME
frame = layout.create_cell("frame")
for box in (db.DBox(1, 1, 299, 3), db.DBox(1, 197, 299, 199), db.DBox(1, 3, 3, 197), db.DBox(297, 3, 299, 197)):
    frame.shapes(metal1).insert(box)
frame.insert(db.DCellInstArray(square.cell_index(), db.DTrans(db.DVector(20.0, 100.0))))
top.insert(db.DCellInstArray(frame.cell_index(), db.DTrans()))

# EXTENT
for x, y in ((0.0, 0.0), (299.5, 199.5)):
    top.shapes(metal1).insert(db.DBox(x, y, x + 0.5, y + 0.5))
layout.write(sys.argv[1])
