#!/usr/bin/env python3
# Digests of a layout's geometry by GDS layer and of its cells' places
import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from decimal import Decimal

import klayout
import klayout.db as db

BAND_UM = 10
EMPTY_SHA = hashlib.sha256(b"").hexdigest()

# Filled in before the workers fork, so that each one shares the layouts
layouts = {}


def default_layer_map():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return None
    return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp")


def layer_names(path):
    """Names of the kit's layers by (layer, datatype), from its KLayout layer properties."""
    if not path or not os.path.isfile(path):
        sys.exit(f"FAIL no layer map {path} (set FLOW_HOME or give --layer-map)")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        # Names read "19 / 0  M1 drawing", with the numbers first
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        sys.exit(f"FAIL no named layers in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells, not one")
    return layout


def flat_count(layout):
    """Times each cell is placed in the flattened top, to order the work by size."""
    count = {layout.top_cells()[0].cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if times == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + times * instance.size()
    return count


def layer_keys(layout):
    return [(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()]


def layer_cost(layout, key, count):
    index = layout.find_layer(*key)
    return sum(layout.cell(cell).shapes(index).size() * times for cell, times in count.items())


def merged_region(name, key):
    layout = layouts[name]
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cells()[0].begin_shapes_rec(index))
    region.merge()
    return region


def layer_digest(task):
    """Polygon count, area in database units squared and SHA-256 of one merged layer."""
    name, key = task
    region = merged_region(name, key)
    total = region.count()
    if total == 0:
        return name, key, (0, 0, EMPTY_SHA)
    text = region.to_s(total + 1)
    polygons = text[1:-1].split(");(")
    if len(polygons) != total:
        raise RuntimeError(f"layer {key[0]}/{key[1]}: {len(polygons)} polygons read of {total}")
    polygons.sort()
    digest = hashlib.sha256("\n".join(polygons).encode()).hexdigest()
    return name, key, (total, region.area(), digest)


def layer_digests(names, jobs):
    """Digests of every layer of the loaded layouts NAMES, the largest layers first."""
    tasks = []
    for name in names:
        layout = layouts[name]
        count = flat_count(layout)
        tasks += [(layer_cost(layout, key, count), name, key) for key in layer_keys(layout)]
    tasks.sort(key=lambda task: -task[0])
    digests = {name: {} for name in names}
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for name, key, digest in pool.imap_unordered(layer_digest, [task[1:] for task in tasks]):
            digests[name][key] = digest
    return digests


def area_um2(area, dbu):
    return format((Decimal(area) * Decimal(str(dbu)) ** 2).normalize(), "f")


def component_places(path):
    """Place line of every DEF component, by 10 um band of its y origin."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"FAIL {path} has no UNITS or COMPONENTS section")
    dbu = int(units.group(1))
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    bands = {}
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"FAIL unreadable component in {path}: {statement[:80]}")
        found = place.search(statement)
        if found:
            status, x, y, orient = found.groups()
            band = int(y) // (BAND_UM * dbu)
            line = f"{words[1]} {words[2]} {status} {x} {y} {orient}"
        elif "UNPLACED" in words:
            band = -1
            line = f"{words[1]} {words[2]} UNPLACED"
        else:
            sys.exit(f"FAIL component without a place in {path}: {statement[:80]}")
        bands.setdefault(band, []).append(line)
    if len(statements) != int(section.group(1)):
        sys.exit(f"FAIL {path} declares {section.group(1)} components and holds {len(statements)}")
    return bands


def places_digest(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def measure(gds, def_file, names, jobs):
    """Record lines of a layout: its database unit, each layer and the places."""
    layouts["layout"] = read_layout(gds)
    dbu = layouts["layout"].dbu
    records = {("dbu",): f"dbu {dbu}"}
    for key, (total, area, digest) in layer_digests(["layout"], jobs)["layout"].items():
        name = names.get(key, "unnamed")
        records[("layer",) + key] = (f"layer {key[0]}/{key[1]} {name.replace(' ', '_')} polygons {total} "
                                     f"area {area_um2(area, dbu)} sha256 {digest}")
    bands = component_places(def_file)
    every = [line for lines in bands.values() for line in lines]
    records[("places",)] = f"places components {len(every)} sha256 {places_digest(every)}"
    for band, lines in bands.items():
        label = "unplaced" if band < 0 else f"{band * BAND_UM}-{(band + 1) * BAND_UM}um"
        records[("band", band)] = f"band {label} components {len(lines)} sha256 {places_digest(lines)}"
    return records


def read_record(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL no digest file {path}")
    records = {}
    version = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            words = line.split()
            if not line:
                continue
            if line.startswith("#"):
                found = re.search(r"KLayout (\S+)\)", line)
                version = found.group(1) if found else version
            elif words[0] == "dbu" and len(words) == 2:
                records[("dbu",)] = line
            elif words[0] == "layer" and len(words) == 9:
                layer, datatype = words[1].split("/")
                records[("layer", int(layer), int(datatype))] = line
            elif words[0] == "places" and len(words) == 5:
                records[("places",)] = line
            elif words[0] == "band" and len(words) == 6:
                band = -1 if words[1] == "unplaced" else int(words[1].split("-")[0]) // BAND_UM
                records[("band", band)] = line
            else:
                sys.exit(f"FAIL unreadable line in {path}: {line[:80]}")
    if ("places",) not in records or ("dbu",) not in records or not any(k[0] == "layer" for k in records):
        sys.exit(f"FAIL {path} lacks the dbu, layer or places lines")
    return records, version


def empty_layer(line):
    return line is None or (" polygons 0 " in line and line.endswith(EMPTY_SHA))


def record_order(key):
    return ["dbu", "layer", "places", "band"].index(key[0]), key[1:]


def compare(recorded, measured):
    """Lines that differ, as (kind, recorded, measured); an empty layer equals a missing one."""
    differences = []
    for key in sorted(set(recorded) | set(measured), key=record_order):
        old, new = recorded.get(key), measured.get(key)
        if old == new or (key[0] == "layer" and empty_layer(old) and empty_layer(new)):
            continue
        differences.append((key[0], old, new))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Record or check the digests of a layout")
    parser.add_argument("mode", choices=["record", "check"])
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("digest_file")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--layer-map", default=default_layer_map())
    args = parser.parse_args()
    start = time.time()

    names = layer_names(args.layer_map)
    if args.mode == "check":
        recorded, recorded_version = read_record(args.digest_file)
    measured = measure(args.gds, args.def_file, names, args.jobs)
    version = klayout.__version__

    if args.mode == "record":
        command = f"scripts/layout_digest.py record {args.gds} {args.def_file} {args.digest_file}"
        with open(args.digest_file, "w") as handle:
            handle.write(f"# Generated by {command} (KLayout {version})\n")
            handle.write("# Layers: merged polygons of the flattened top cell, area in um2, "
                         "SHA-256 of the sorted polygons\n")
            handle.write(f"# Places: every DEF component, fill included, whole and by {BAND_UM} um band of y\n")
            for key in sorted(measured, key=record_order):
                handle.write(measured[key] + "\n")
        layers = sum(1 for key in measured if key[0] == "layer")
        print(f"recorded {layers} layers and {measured[('places',)].split()[2]} components in {args.digest_file}, "
              f"{time.time() - start:.0f} s")
        return

    if recorded_version != version:
        print(f"note: recorded with KLayout {recorded_version}, checked with {version}")
    differences = compare(recorded, measured)
    for kind, old, new in differences:
        print(f"recorded: {old or 'none'}")
        print(f"measured: {new or 'none'}")
    layers = sum(1 for kind, _, _ in differences if kind == "layer")
    bands = sum(1 for kind, _, _ in differences if kind == "band")
    all_layers = len({key for key in set(recorded) | set(measured) if key[0] == "layer"})
    all_bands = len({key for key in set(recorded) | set(measured) if key[0] == "band"})
    components = f"{recorded[('places',)].split()[2]} components recorded, {measured[('places',)].split()[2]} now"
    elapsed = f"{time.time() - start:.0f} s"
    if differences:
        print(f"FAIL layout digest: {layers} of {all_layers} layers and {bands} of {all_bands} place bands differ "
              f"from {args.digest_file} ({components}, {elapsed})")
        sys.exit(1)
    print(f"PASS layout digest: {all_layers} layers and {all_bands} place bands as in {args.digest_file} "
          f"({components}, {elapsed})")


if __name__ == "__main__":
    main()
