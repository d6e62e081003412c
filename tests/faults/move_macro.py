#!/usr/bin/env python3
# Deliberate test bug: damages the DEF that it is given, in place, by moving or
# turning one macro. Run it only on a copy of the build, for the fault checks.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("--by", nargs=2, type=float, metavar=("DX", "DY"), default=(0.0, 0.0),
                        help="offset in um")
    parser.add_argument("--orient", choices=["N", "S", "E", "W", "FN", "FS", "FE", "FW"])
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"FAIL {args.def_file} has no UNITS line")
    dbu = int(units.group(1))

    # One component statement, up to its semicolon
    component = re.compile(r"(^\s*-\s+" + re.escape(args.instance) + r"\s+\S+.*?\+\s*(?:FIXED|PLACED|FIRM|COVER)\s*)"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M | re.S)
    found = component.search(text)
    if not found:
        sys.exit(f"FAIL no placed component {args.instance} in {args.def_file}")
    head, x, y, orient = found.groups()
    x = int(x) + round(args.by[0] * dbu)
    y = int(y) + round(args.by[1] * dbu)
    orient = args.orient or orient
    text = text[:found.start()] + f"{head}( {x} {y} ) {orient}" + text[found.end():]

    with open(args.def_file, "w") as handle:
        handle.write(text)
    print(f"{args.instance} now at ( {x} {y} ) {orient}")


if __name__ == "__main__":
    main()
