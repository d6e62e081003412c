#!/usr/bin/env python3
"""Leave a pin's own wire out of an abstract's obstructions."""
import re
import sys

# The abstract writer turns a pin's own wire inside the block into an
# obstruction, which can run on past the pin's inner end or lie under it.
# A wire of the top that lands on the pin then finds foreign metal in its
# end-of-line keep-out, though the metal is the pin's own net. An
# obstruction on a pin's layer that touches that one pin alone is such a
# wire, and is left out. Obstructions that touch several pins, such as the
# strip along a pin column, stay as they are.
RECT = re.compile(r'^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$')
LAYER = re.compile(r'^\s*LAYER\s+(\S+)\s*;')


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: trim_abstract.py LEF')
    path = sys.argv[1]
    lines = open(path).read().split('\n')

    # Pin shapes by layer
    pins = {}
    section, layer = None, None
    for line in lines:
        words = line.split()
        if words[:1] == ['PIN']:
            section = 'pin'
        elif words[:1] == ['OBS']:
            section = 'obs'
        elif words[:1] == ['END'] and section == 'obs':
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == 'pin':
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            pins.setdefault(layer, []).append((x0, y0, x1, y1))
    if not pins:
        sys.exit(f'FAIL trim abstract: no pin shapes in {path}')

    # Obstructions cut back
    out = []
    section, layer, cut = None, None, 0
    for line in lines:
        words = line.split()
        if words[:1] == ['OBS']:
            section = 'obs'
        elif words[:1] == ['END'] and section == 'obs':
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if not (match and section == 'obs' and layer in pins):
            out.append(line)
            continue
        rect = tuple(map(float, match.groups()[1:]))
        touched = [pin for pin in pins[layer]
                   if pin[0] < rect[2] and pin[2] > rect[0] and pin[1] < rect[3] and pin[3] > rect[1]]
        if len(touched) == 1:
            cut += 1
            continue
        out.append(line)
    open(path, 'w').write('\n'.join(out))
    print(f'trim abstract: {cut} obstructions of a single pin\'s own wire left out of {path}')


if __name__ == '__main__':
    main()
