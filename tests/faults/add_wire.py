#!/usr/bin/env python3
# Deliberate test bug: draws one wire, in place, in the top cell of the GDS
# that it is given. Run it only on a copy of the build, for the fault checks.
# Needs the klayout module ($PYTHON_EXE).
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("layer", help="layer/datatype, such as 50/0 for M5")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), required=True,
                        help="corners in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {args.gds} has {len(tops)} top cells, not one")
    layer, datatype = (int(number) for number in args.layer.split("/"))
    index = layout.layer(layer, datatype)
    tops[0].shapes(index).insert(db.DBox(*args.box))
    layout.write(args.gds)
    print(f"{args.gds}: wire {args.box} added on {layer}/{datatype}")


if __name__ == "__main__":
    main()
