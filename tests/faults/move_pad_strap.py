"""Deliberate test bug: moves the trial top's first Pad strap toward its pair partner, in place."""

import sys

import klayout.db as db

path, shift_um = sys.argv[1], float(sys.argv[2])
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
pad = layout.find_layer(96, 0)
straps = sorted(top.shapes(pad).each(), key=lambda shape: shape.bbox().left)
if not straps:
    sys.exit(f"{path} holds no Pad strap at 96/0")
left = straps[0].bbox().left
straps[0].transform(db.Trans(round(shift_um / layout.dbu), 0))
layout.write(path)
print(f"moved the Pad strap at x {left * layout.dbu:.3f} um by {shift_um} um")
