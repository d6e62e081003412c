#!/usr/bin/env python3
"""Set the smallest capacitance of each input of a timing model to the effective load that its driver sees."""
import bisect
import gzip
import re
import sys


def driver_tables(path, cell, pin):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as file:
        text = file.read()
    start = text.find(f'cell ({cell})')
    if start < 0:
        sys.exit(f'FAIL effective load: no cell {cell} in {path}')
    end = text.find('\n  cell (', start + 1)
    body = text[start:end if end > 0 else len(text)]
    output = re.search(r'\n\s*pin \(' + re.escape(pin) + r'\) \{(.*?)\n\s*pin \(', body, re.S)
    if not output:
        sys.exit(f'FAIL effective load: no pin {pin} of {cell}')
    templates = dict(re.findall(r'lu_table_template \((\w+)\) \{\s*variable_1 : (\w+);', text))
    tables = {}
    for name in ('cell_rise', 'cell_fall'):
        match = re.search(name + r' \((\w+)\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);'
                          r'\s*values \((.*?)\);', output.group(1), re.S)
        if not match:
            sys.exit(f'FAIL effective load: no {name} table at {cell}/{pin}')
        if templates.get(match.group(1)) != 'input_net_transition':
            sys.exit(f'FAIL effective load: {name} of {cell} is not indexed by input transition first')
        slews = [float(value) for value in match.group(2).split(',')]
        loads = [float(value) for value in match.group(3).split(',')]
        rows = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]*)"', match.group(4))]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            sys.exit(f'FAIL effective load: {name} of {cell} does not match its indexes')
        tables[name] = (slews, loads, rows)
    return tables


def interpolate(axis, values, point):
    # Linear beyond the ends too, as the timer extrapolates a table
    i = min(max(bisect.bisect_left(axis, point) - 1, 0), len(axis) - 2)
    return values[i] + (point - axis[i]) / (axis[i + 1] - axis[i]) * (values[i + 1] - values[i])


def delay(table, load):
    # set_driving_cell gives its cell no input transition
    slews, loads, rows = table
    return interpolate(slews, [interpolate(loads, row, load) for row in rows], 0.0)


def effective_load(table, drive):
    # The timer's drive delay is the delay at the load less the delay at no load
    target = drive + delay(table, 0.0)
    low, high = 0.0, 4 * table[1][-1]
    if delay(table, high) < target:
        sys.exit(f'FAIL effective load: a drive delay of {drive} ps lies beyond the driver\'s table')
    for _ in range(60):
        middle = (low + high) / 2
        if delay(table, middle) < target:
            low = middle
        else:
            high = middle
    return low


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: effective_load.py DRIVE_TABLE MODEL_LIB')
    drive_path, model_path = sys.argv[1:]
    lines = [line.split() for line in open(drive_path) if line.strip()]
    if not lines or lines[0][0] != 'driver' or len(lines[0]) != 4:
        sys.exit(f'FAIL effective load: {drive_path} does not start with its driver')
    _, library, cell, pin = lines[0]
    tables = driver_tables(library, cell, pin)
    loads = {}
    for fields in lines[1:]:
        if len(fields) != 3:
            sys.exit(f'FAIL effective load: unread line in {drive_path}: {" ".join(fields)}')
        loads[fields[0]] = {'rise': effective_load(tables['cell_rise'], float(fields[1])),
                            'fall': effective_load(tables['cell_fall'], float(fields[2]))}
    if not loads:
        sys.exit(f'FAIL effective load: no input in {drive_path}')

    text = open(model_path).read()
    changes = []

    def lower(match):
        name, body = match.group(1), match.group(2)
        for edge, load in loads[name].items():
            found = re.search(edge + r'_capacitance_range \(([\d.]+), ([\d.]+)\)', body)
            if not found:
                sys.exit(f'FAIL effective load: {name} has no {edge} capacitance range')
            smallest = float(found.group(1))
            if load < smallest:
                changes.append((load - smallest, name, edge, smallest, load))
                body = body.replace(found.group(0), f'{edge}_capacitance_range ({load:.6f}, {found.group(2)})')
        return match.group(0)[:match.start(2) - match.start(0)] + body

    pattern = r'\n    pin\("([^"]+)"\) \{(.*?)(?=\n      timing\(\)|\n    pin\(|\n  \})'
    present = {name for name, _ in re.findall(pattern, text, re.S)}
    missing = sorted(set(loads) - present)
    if missing:
        sys.exit(f'FAIL effective load: {len(missing)} inputs of the drive table are not in the model, such as {missing[0]}')
    text = re.sub(pattern, lambda match: lower(match) if match.group(1) in loads else match.group(0), text, flags=re.S)
    with open(model_path, 'w') as file:
        file.write(text)

    changes.sort()
    print(f'{len(loads)} inputs driven by {cell}, {len(changes)} smallest capacitances lowered in {model_path}')
    for change, name, edge, old, new in changes[:5]:
        print(f'  {name:<16} {edge:<5} {old:8.3f} to {new:8.3f} fF')


main()
