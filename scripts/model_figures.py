#!/usr/bin/env python3
"""Port figures of a timing model at 40 ps of transition and 10 fF of load"""
import bisect
import re
import sys

TRANSITION_PS = 40.0
LOAD_FF = 10.0


def parse(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        variables = re.findall(r'variable_\d : (\w+);', body)
        indexes = [[float(v) for v in i.split(',')] for i in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = list(zip(variables, indexes))
    pins = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        arcs = []
        for arc in re.split(r'\n\s*timing\(\)\s*\{', text[start:end])[1:]:
            related = re.search(r'related_pin : "([^"]+)"', arc)
            kind = re.search(r'timing_type : (\w+);', arc)
            tables = {}
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);', arc, re.S):
                rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', table.group(3))]
                tables[table.group(1)] = (table.group(2), rows)
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else 'combinational', tables))
        pins[name] = arcs
    if not pins:
        sys.exit(f'FAIL model figures: no pins in {path}')
    return templates, pins


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_left(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + share * (values[i + 1] - values[i])


def look_up(templates, table):
    template, rows = table
    if template == 'scalar':
        return rows[0][0]
    axes = templates[template]
    points = [LOAD_FF if 'capacitance' in variable else TRANSITION_PS for variable, _ in axes]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], points[0])
    column = [interpolate(axes[1][1], row, points[1]) for row in rows]
    return interpolate(axes[0][1], column, points[0])


def values(templates, pins, pin, kinds, related=None, names=('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')):
    found = [look_up(templates, tables[name]) for arc_related, kind, tables in pins.get(pin, [])
             if kind in kinds and (related is None or arc_related == related) for name in names if name in tables]
    if not found:
        sys.exit(f'FAIL model figures: no {"/".join(kinds)} arc at {pin}')
    return found


def main():
    templates, pins = parse(sys.argv[1])
    span = lambda found: f'{min(found):.0f} to {max(found):.0f}'
    for clock in ('clk', 'reg_clk'):
        print(f'{clock} insertion, early to late    {span(values(templates, pins, clock, ("min_clock_tree_path", "max_clock_tree_path")))}')
    print(f'minimum period of clk        {max(values(templates, pins, "clk", ("minimum_period",))):.1f}')
    for pin, clock in (('vo_valid', 'clk'), ('m_axis_tdata[0]', 'clk'), ('s_axis_tready', 'clk'), ('reg_ack', 'reg_clk')):
        print(f'{clock} to {pin:<18} {span(values(templates, pins, pin, ("rising_edge",), clock))}')
    for pin in ('vi_valid', 's_axis_tvalid', 'reg_req'):
        setup = max(values(templates, pins, pin, ('setup_rising',)))
        hold = max(values(templates, pins, pin, ('hold_rising',)))
        print(f'setup, hold at {pin:<14} {setup:.1f}, {hold:.1f}')
    holds = [(max(found), pin) for pin in pins
             for found in [[look_up(templates, tables[name]) for _, kind, tables in pins[pin] if kind == 'hold_rising'
                            for name in ('rise_constraint', 'fall_constraint') if name in tables]] if found]
    print(f'largest hold                 {max(holds)[0]:.1f} ({max(holds)[1]})')


if __name__ == '__main__':
    main()
