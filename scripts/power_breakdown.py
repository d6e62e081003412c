#!/usr/bin/env python3
"""Power of a sign-off run by unit and by macro, from its power/instances.tsv.

Standard cells are grouped by the unit that their name starts with. Cells
that synthesis or the layout named without a unit (the tree, repair
buffers, flattened logic) are grouped by kind. Cells inside a memory
wrapper are counted apart from the rest of their unit, and each macro is
listed with the fixed figure for its kind that the sign-off adds."""
import argparse
import csv
import re
import sys
import tomllib

WRAPPERS = re.compile(r"^(.*\.u_(?:luma_row\d|pair_row|gain_row\d|label_row\d|uf_table|objects|remap|stats\d))\.")
KINDS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts)")),
    ("repair buffers", re.compile(r"^(hold|rebuffer|split|wire|input|output|load_slew|max_length|place)\d*")),
    ("fill and taps", re.compile(r"^(FILLER|TAP|PHY_EDGE)")),
    ("spare cells", re.compile(r"^spare_")),
    ("logic without a unit name", re.compile(r"^_")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("limits", help="limits file whose [power] macro_mw the sign-off adds to each macro")
    args = parser.parse_args()
    with open(args.limits, "rb") as handle:
        fixed = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    units = {}
    wrappers = {}
    macros = []
    total = 0.0
    rows = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            name = row["instance"]
            cell = row["cell"]
            power = float(row["total_w"]) * 1000.0
            total += power
            if cell.startswith("fake"):
                if cell not in fixed:
                    print(f"FAIL no fixed figure given for macro {cell}")
                    sys.exit(1)
                macros.append((name, cell, float(row["internal_w"]) * 1000.0, float(row["leakage_w"]) * 1000.0,
                               power + fixed[cell]))
                continue
            match = WRAPPERS.match(name)
            if match:
                wrappers[match.group(1)] = wrappers.get(match.group(1), 0.0) + power
                group = "memory wrappers (pin registers, gates)"
            elif name.startswith("u_"):
                group = name.split(".")[0]
            else:
                group = next((label for label, pattern in KINDS if pattern.match(name)), "other")
            units[group] = units.get(group, 0.0) + power
    if rows == 0 or len(macros) != 16:
        print(f"FAIL {rows} instances and {len(macros)} macros read; expected 16 macros")
        sys.exit(1)

    macro_total = sum(entry[4] for entry in macros)
    cells_total = sum(units.values())
    print(f"power {total + sum(fixed[entry[1]] for entry in macros):.2f} mW: macros {macro_total:.2f}, standard cells {cells_total:.2f}")
    print()
    print(f"{'standard cells':42s} {'mW':>7s}")
    for group, power in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{group:42s} {power:7.3f}")
    print()
    print(f"{'macro':36s} {'kind':20s} {'clock pins':>10s} {'leakage':>8s} {'total':>7s}")
    for name, cell, internal, leakage, power in sorted(macros):
        print(f"{name:36s} {cell:20s} {internal:10.3f} {leakage:8.3f} {power:7.3f}")
    print(f"{'all macros':36s} {'':20s} {sum(m[2] for m in macros):10.3f} {sum(m[3] for m in macros):8.3f} {macro_total:7.3f}")
    print()
    print(f"{'memory wrapper cells':42s} {'mW':>7s}")
    for name, power in sorted(wrappers.items()):
        print(f"{name:42s} {power:7.3f}")


if __name__ == "__main__":
    main()
