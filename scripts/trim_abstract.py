#!/usr/bin/env python3
"""Leave a pin's own wire out of an abstract's obstructions."""
import re
import sys

FORWARD = 0.06
ASIDE = 0.03
SMALL = 0.5

# The abstract writer turns a pin's own wire inside the block into an
# obstruction, which can run on past the pin's inner end or lie under it.
# A wire of the top that lands on the pin then finds foreign metal in its
# end-of-line keep-out, though the metal is the pin's own net. An
# obstruction on a pin's layer that touches that one pin alone is such a
# wire, and is left out. Obstructions that touch several pins, such as the
# strip along a pin column, stay, unless they are short wires (under
# 0.5 um2) within the keep-out beyond a pin's inner end (0.048 um forward,
# 0.025 um aside on M4 and M5 in the kit's rules). Cutting notches into the
# larger ones left slivers that shut 54 pins off from the router.
RECT = re.compile(r'^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$')
LAYER = re.compile(r'^\s*LAYER\s+(\S+)\s*;')


def keep_out(pin, size):
    """Region beyond a pin's inner end, by the die edge it stands on"""
    x0, y0, x1, y1 = pin
    width, height = size
    if y0 <= 1e-6:
        return (x0 - ASIDE, y1, x1 + ASIDE, y1 + FORWARD)
    if y1 >= height - 1e-6:
        return (x0 - ASIDE, y0 - FORWARD, x1 + ASIDE, y0)
    if x0 <= 1e-6:
        return (x1, y0 - ASIDE, x1 + FORWARD, y1 + ASIDE)
    return (x0 - FORWARD, y0 - ASIDE, x0, y1 + ASIDE)


def overlaps(rect, zone):
    return zone[0] < rect[2] and zone[2] > rect[0] and zone[1] < rect[3] and zone[3] > rect[1]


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
        # supply straps on M8 and M9 are fed at their ends, not met by wires
        if match and section == 'pin' and layer not in ('M8', 'M9'):
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            pins.setdefault(layer, []).append((x0, y0, x1, y1))
    size = None
    for line in lines:
        match = re.match(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    if size is None:
        sys.exit(f'FAIL trim abstract: no SIZE in {path}')
    if not pins:
        sys.exit(f'FAIL trim abstract: no pin shapes in {path}')

    # Obstructions cut back
    out = []
    section, layer, cut, notched = None, None, 0, 0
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
        near = [pin for pin in pins[layer] if overlaps(rect, keep_out(pin, size))]
        if near and (rect[2] - rect[0]) * (rect[3] - rect[1]) < SMALL:
            notched += 1
            continue
        out.append(line)
    open(path, 'w').write('\n'.join(out))
    print(f'trim abstract: {cut} obstructions of a single pin\'s own wire left out, {notched} short ones beyond pin ends left out, in {path}')


if __name__ == '__main__':
    main()
