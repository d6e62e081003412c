#!/usr/bin/env python3
# Deliberate test bug: moves one placed cell, in place, in the DEF and the GDS
# that it is given. Run it only on a copy of the build, for the fault checks.
# The GDS needs the klayout module ($PYTHON_EXE), and finds the cell by its
# instance name property.
import argparse
import re
import sys


def move_in_def(path, instance, dx, dy):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"FAIL {path} has no UNITS line")
    dbu = int(units.group(1))

    component = re.compile(r"(^\s*-\s+" + re.escape(instance) + r"\s+\S+[^;]*?\+\s*(?:FIXED|PLACED)\s*)"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    found = component.search(text)
    if not found:
        sys.exit(f"FAIL no placed component {instance} in {path}")
    head, x, y = found.groups()
    x = int(x) + round(dx * dbu)
    y = int(y) + round(dy * dbu)
    text = text[:found.start()] + f"{head}( {x} {y} )" + text[found.end():]

    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: {instance} now at ( {x} {y} )")


def move_in_gds(path, instance, dx, dy):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    moved = [placed for placed in top.each_inst() if placed.property(1) == instance]
    if len(moved) != 1:
        sys.exit(f"FAIL {len(moved)} instances named {instance} in {path}")
    placed = moved[0]
    placed.transform(db.DTrans(dx, dy))
    layout.write(path)
    print(f"{path}: {instance} ({placed.cell.name}) now at {placed.dcplx_trans}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instance")
    parser.add_argument("--by", nargs=2, type=float, metavar=("DX", "DY"), required=True, help="offset in um")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    args = parser.parse_args()
    if not args.def_file and not args.gds:
        sys.exit("FAIL give --def, --gds or both")

    if args.def_file:
        move_in_def(args.def_file, args.instance, *args.by)
    if args.gds:
        move_in_gds(args.gds, args.instance, *args.by)


if __name__ == "__main__":
    main()
