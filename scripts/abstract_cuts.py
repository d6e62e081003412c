#!/usr/bin/env python3
"""Give an abstract obstructions on the cut layers, from the block's GDS.

The abstract writer puts obstructions on the metal layers alone, so a top's
router sees none of the block's vias, and its own via on a pin or beside
one must still keep the cut spacing to them (V4: 33 nm). This adds, for
each cut layer from V1 to V8:
- every cut of the block that comes within BAND of its outline, as drawn;
- one rectangle over the rest of the block, the outline inset by BAND, so
  that a via dropped over the block in a gap of the metal obstructions
  keeps its spacing to every cut there too.
BAND is 0.3 um: the trial top's wires reach 0.2 um into the outline at most
(the pins are 0.084 um long), 0.1 um more exceeds every cut spacing of the
kit (57 nm at most), and the rectangle covers the rest for any top.
A cut that lies partly on a signal pin of a metal layer next to it is given
as boxes split along the pin's edges, which together are the cut: the
router finds no access point on a pin that such a cut crosses whole.

Usage: abstract_cuts.py GDS LEF   (run with the kit's Python, which has klayout)
"""
import math
import re
import sys

import klayout.db as db

BAND = 0.3
# Cut layers: LEF name and GDS layer of the kit's layer map
CUTS = [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65), ("V7", 75), ("V8", 85)]
SIZE = re.compile(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;')


def lef_um(value, up):
    """A coordinate on the abstract's 1 nm grid, rounded outward"""
    nm = value * 1000.0
    return (math.ceil(nm - 1e-6) if up else math.floor(nm + 1e-6)) / 1000.0


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: abstract_cuts.py GDS LEF')
    gds, lef = sys.argv[1:]
    lines = open(lef).read().split('\n')
    macros = [line.split()[1] for line in lines if line.split()[:1] == ['MACRO']]
    if len(macros) != 1:
        sys.exit(f'FAIL abstract cuts: {lef} holds {len(macros)} macros, not one')
    name = macros[0]
    sizes = [SIZE.match(line) for line in lines if SIZE.match(line)]
    obs = [at for at, line in enumerate(lines) if line.strip() == 'OBS']
    ends = [at for at, line in enumerate(lines) if line.strip() == f'END {name}']
    if len(sizes) != 1 or len(obs) != 1 or len(ends) != 1:
        sys.exit(f'FAIL abstract cuts: {lef} has {len(sizes)} SIZE, {len(obs)} OBS and {len(ends)} END {name} lines, not one each')
    if any(line.split()[:2] in (['LAYER', f'{cut};'], ['LAYER', cut]) for line in lines[obs[0]:ends[0]] for cut, _ in CUTS):
        sys.exit(f'FAIL abstract cuts: {lef} already has obstructions on a cut layer')
    # The OBS section closes with the END line just before END <macro>
    close = ends[0] - 1
    while lines[close].strip() != 'END':
        close -= 1
        if close <= obs[0]:
            sys.exit(f'FAIL abstract cuts: the OBS section of {lef} has no END')
    width, height = float(sizes[0].group(1)), float(sizes[0].group(2))

    # Signal pins' shapes by layer, in the abstract's microns
    pins, pin, use, layer = {}, None, None, None
    for line in lines[:obs[0]]:
        words = line.replace(';', ' ').split()
        if words[:1] == ['PIN']:
            pin, use, shapes = words[1], 'SIGNAL', []
        elif words[:1] == ['USE'] and pin:
            use = words[1]
        elif words[:1] == ['LAYER'] and pin:
            layer = words[1]
        elif words[:1] == ['RECT'] and pin:
            shapes.append((layer, [float(value) for value in words[1:5]]))
        elif words[:2] == ['END', pin]:
            if use not in ('POWER', 'GROUND'):
                for layer, box in shapes:
                    pins.setdefault(layer, []).append(box)
            pin = None
    if not pins:
        sys.exit(f'FAIL abstract cuts: {lef} has no signal pin shapes')

    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(name):
        sys.exit(f'FAIL abstract cuts: {gds} has no cell {name}')
    cell = layout.cell(name)
    dbu = layout.dbu
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    if cell.bbox() != outline:
        sys.exit(f'FAIL abstract cuts: the cell {name} spans {cell.dbbox()}, not the abstract\'s {width} x {height} um')
    inner = outline.enlarged(-round(BAND / dbu), -round(BAND / dbu))
    band = db.Region(outline) - db.Region(inner)

    def boxes_of(region):
        return [piece.bbox() for polygon in region.each()
                for piece in ([polygon] if polygon.is_box() else polygon.decompose_trapezoids())]

    added, counts, split = [], [], 0
    for level, (cut, number) in enumerate(CUTS, start=1):
        index = layout.find_layer(number, 0)
        shapes = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
        near = shapes.merged().interacting(band)
        metal = db.Region()
        for layer in (f'M{level}', f'M{level + 1}'):
            for x0, y0, x1, y1 in pins.get(layer, []):
                metal.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        boxes = []
        for box in boxes_of(near):
            whole = db.Region(box)
            on = whole & metal
            if on.is_empty() or (whole - metal).is_empty():
                boxes.append(box)
            else:
                boxes += boxes_of(on) + boxes_of(whole - metal)
                split += 1
        added.append(f'    LAYER {cut} ;')
        for box in sorted(boxes, key=lambda b: (b.left, b.bottom)):
            added.append('      RECT  %.3f %.3f %.3f %.3f ;' % (
                lef_um(box.left * dbu, False), lef_um(box.bottom * dbu, False),
                lef_um(box.right * dbu, True), lef_um(box.top * dbu, True)))
        added.append('      RECT  %.3f %.3f %.3f %.3f ;' % (
            inner.left * dbu, inner.bottom * dbu, inner.right * dbu, inner.top * dbu))
        counts.append(f'{cut} {len(boxes)}')
    lines[close:close] = added
    open(lef, 'w').write('\n'.join(lines))
    print(f'Abstract cuts: {name}, boxes of the cuts within {BAND} um of the outline ({", ".join(counts)}), '
          f'and the outline inset by {BAND} um, on {len(CUTS)} cut layers; {split} cuts split along a pin\'s edges')


if __name__ == '__main__':
    main()
