#!/usr/bin/env python3
"""Arcs and input loads of two sets of timing models, lsl_SS/TT/FF.lib in two folders, at 40 ps and 10 fF"""
import os
import re
import sys

from model_figures import look_up, parse

CORNERS = ('SS', 'TT', 'FF')
DELAYS = ('cell_rise', 'cell_fall')
CONSTRAINTS = ('rise_constraint', 'fall_constraint')


def figures(path):
    templates, pins = parse(path)
    arcs = {}
    for pin, timings in pins.items():
        for related, kind, tables in timings:
            for name, table in tables.items():
                if name in DELAYS + CONSTRAINTS:
                    arcs[(pin, related, kind, name)] = look_up(templates, table)
    return arcs


def loads(path):
    found = {}
    text = open(path).read()
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)(?=\n      timing\(\)|\n    pin\(|\n  \})', text, re.S):
        for edge, low, high in re.findall(r'(rise|fall)_capacitance_range \(([\d.]+), ([\d.]+)\)', match.group(2)):
            found[(match.group(1), edge)] = (float(low), float(high))
    if not found:
        sys.exit(f'FAIL compare models: no capacitance ranges in {path}')
    return found


def pick(arcs, choose, kinds, pin=None, related=None):
    found = [value for (arc_pin, arc_related, kind, _), value in arcs.items()
             if kind in kinds and (pin is None or arc_pin == pin) and (related is None or arc_related == related)]
    if not found:
        sys.exit(f'FAIL compare models: no {"/".join(kinds)} arc at {pin or "any pin"} from {related or "any pin"}')
    return choose(found)


ROWS = (
    ('clk insertion, late', max, ('max_clock_tree_path',), 'clk', None),
    ('clk insertion, early', min, ('min_clock_tree_path',), 'clk', None),
    ('reg_clk insertion, late', max, ('max_clock_tree_path',), 'reg_clk', None),
    ('reg_clk insertion, early', min, ('min_clock_tree_path',), 'reg_clk', None),
    ('clk to output, latest', max, ('rising_edge',), None, 'clk'),
    ('clk to output, earliest', min, ('rising_edge',), None, 'clk'),
    ('reg_clk to output, latest', max, ('rising_edge',), None, 'reg_clk'),
    ('setup at inputs, largest', max, ('setup_rising',), None, 'clk'),
    ('hold at inputs, largest', max, ('hold_rising',), None, 'clk'),
    ('setup at scan_in[12]', max, ('setup_rising',), 'scan_in[12]', 'clk'),
    ('hold at scan_in[12]', max, ('hold_rising',), 'scan_in[12]', 'clk'),
)

GROUPS = (
    ('insertion', ('min_clock_tree_path', 'max_clock_tree_path')),
    ('clock-to-output', ('rising_edge',)),
    ('setup', ('setup_rising',)),
    ('hold', ('hold_rising',)),
)


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: compare_models.py BEFORE_FOLDER AFTER_FOLDER')
    print(f'{"corner":<7}{"arc (ps)":<28}{"before":>8}{"after":>8}{"change":>8}')
    for corner in CORNERS:
        before, after = (figures(os.path.join(folder, f'lsl_{corner}.lib')) for folder in sys.argv[1:])
        if set(before) != set(after):
            sys.exit(f'FAIL compare models: the {corner} models have different arcs')
        for label, choose, kinds, pin, related in ROWS:
            old = pick(before, choose, kinds, pin, related)
            new = pick(after, choose, kinds, pin, related)
            print(f'{corner:<7}{label:<28}{old:8.1f}{new:8.1f}{new - old:+8.1f}')
        for label, kinds in GROUPS:
            changes = [(after[arc] - before[arc], arc) for arc in before if arc[2] in kinds]
            low, high = min(changes), max(changes)
            print(f'{corner:<7}{label + " changes":<28}{low[0]:+8.1f}{high[0]:+8.1f}   at {low[1][0]}, {high[1][0]}')
        before, after = (loads(os.path.join(folder, f'lsl_{corner}.lib')) for folder in sys.argv[1:])
        if set(before) != set(after):
            sys.exit(f'FAIL compare models: the {corner} models have different input pins')
        for label, index in (('smallest load changes', 0), ('largest load changes', 1)):
            changes = [(after[pin][index] - before[pin][index], pin) for pin in before]
            low, high = min(changes), max(changes)
            print(f'{corner:<7}{label + " (fF)":<28}{low[0]:+8.2f}{high[0]:+8.2f}   at {low[1][0]}, {high[1][0]}')


main()
