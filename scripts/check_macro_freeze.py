#!/usr/bin/env python3
# Macros of a changed layout against the base layout they must keep

import argparse
import glob
import os
import re
import sys


def block_masters(lef_dir):
    masters = set()
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                masters.add(name)
    return masters


# Components as {name: (master, status, (x, y) in um, orientation)}
def components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"FAIL macro freeze: {path} has no UNITS or COMPONENTS section")
    dbu = float(units.group(1))

    found = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"FAIL macro freeze: unparsed component in {path}: {statement.strip()[:100]}")
        name, master = words[1], words[2]
        status, place, orient = "UNPLACED", None, None
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[at - 1] == "+":
                status = word
                if words[at + 1] != "(" or words[at + 4] != ")":
                    sys.exit(f"FAIL macro freeze: unparsed location of {name} in {path}")
                place = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu)
                orient = words[at + 5]
        found[name] = (master, status, place, orient)
    if len(found) != int(section.group(1)):
        sys.exit(f"FAIL macro freeze: {path} declares {section.group(1)} components and lists {len(found)}")
    return found


def show(place):
    return "unplaced" if place is None else f"( {place[0]:.3f} {place[1]:.3f} )"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the frozen layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    masters = block_masters(args.lef_dir)
    if not masters:
        sys.exit(f"FAIL macro freeze: no block masters in the LEF files of {args.lef_dir}")
    base = {name: cell for name, cell in components(args.base).items() if cell[0] in masters}
    changed = {name: cell for name, cell in components(args.changed).items() if cell[0] in masters}
    if not base:
        sys.exit(f"FAIL macro freeze: no macro in {args.base}")

    # Differences, one line each
    differences = 0
    for name in sorted(base.keys() | changed.keys()):
        if name not in changed:
            print(f"{name}: removed ({base[name][0]})")
        elif name not in base:
            print(f"{name}: added ({changed[name][0]})")
        else:
            (master, status, place, orient), (new_master, new_status, new_place, new_orient) = base[name], changed[name]
            notes = []
            if new_master != master:
                notes.append(f"master {master} -> {new_master}")
            if new_place != place:
                notes.append(f"location {show(place)} -> {show(new_place)}")
            if new_orient != orient:
                notes.append(f"orientation {orient} -> {new_orient}")
            if new_status != status:
                notes.append(f"status {status} -> {new_status}")
            if not notes:
                continue
            print(f"{name}: " + ", ".join(notes))
        differences += 1

    if differences:
        print(f"FAIL macro freeze: {differences} of {len(base | changed)} macros differ")
        return 1
    print(f"PASS macro freeze: {len(base)} macros unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
