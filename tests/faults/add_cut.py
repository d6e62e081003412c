"""Deliberate test bug: adds one cut to a GDS's top cell, in place.

Usage: add_cut.py GDS LAYER X0 Y0 X1 Y1 (GDS layer number, box in um)
"""

import sys

import klayout.db as db

path, number = sys.argv[1], int(sys.argv[2])
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
top.shapes(layout.layer(number, 0)).insert(db.DBox(x0, y0, x1, y1))
layout.write(path)
print(f"added a cut on {number}/0 at {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um")
