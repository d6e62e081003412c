"""Scratch layout for the router, and the splice of its branches into the base's DEF."""

import argparse
import json
import re
import sys

from metal_def import Cells, Def, Element, Tech, boxes_touch, net_text, parse_wiring

NEW_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}


def pin_key(pin):
    return f"{pin[0]}/{pin[1]}"


def pin_boxes(layout, cells, pin):
    instance, name = pin
    return cells.pin_boxes(layout.components[instance.replace("\\", "")], name, layout.dbu)


def inside(point, boxes):
    x, y = point
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def union_area(boxes):
    """Area covered by axis-aligned boxes."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def trim(elements, tech, remaining_boxes, lost_boxes):
    """Drop the branch that served only lost pins; return the kept and the dropped elements.

    The wire is a graph of points by layer, with segments and vias as edges.
    Starting at the lost pins, points with at most one edge left that are
    on no remaining pin are dropped, with their edges, until the branch
    meets the rest of the tree. A patch goes with the point that it sits on.
    """
    edges = []
    patches = []
    nodes_by_layer = {}
    for index, element in enumerate(elements):
        if element.kind == "segment":
            ends = [(element.layer, point) for point in element.points]
        elif element.kind == "via":
            lower, upper = tech.metal_layers(element.via)[:2]
            ends = [(lower, element.points[0]), (upper, element.points[0])]
        else:
            patches.append((index, (element.layer, element.points[0])))
            continue
        edges.append([index, ends])
        for layer, point in ends:
            nodes_by_layer.setdefault(layer, set()).add(point)

    # A point inside a segment splits it, so that a branch from its middle is seen
    split = []
    for index, ends in edges:
        if elements[index].kind != "segment":
            split.append((index, ends[0], ends[1]))
            continue
        layer = ends[0][0]
        (x1, y1), (x2, y2) = ends[0][1], ends[1][1]
        inner = sorted(point for point in nodes_by_layer[layer]
                       if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
                       and point not in (ends[0][1], ends[1][1]) and (x1 == x2 or y1 == y2))
        chain = [ends[0][1]] + sorted(inner, key=lambda point: abs(point[0] - x1) + abs(point[1] - y1)) + [ends[1][1]]
        for first, second in zip(chain, chain[1:]):
            split.append((index, (layer, first), (layer, second)))

    incident = {}
    for edge, (index, first, second) in enumerate(split):
        incident.setdefault(first, set()).add(edge)
        incident.setdefault(second, set()).add(edge)

    def on_pin(node, pin_boxes):
        layer, point = node
        return any(inside(point, boxes.get(layer, [])) for boxes in pin_boxes)

    terminal = {node for node in incident if on_pin(node, remaining_boxes)}
    stack = [node for node in incident if on_pin(node, lost_boxes) and node not in terminal]
    removed_edges = set()
    removed_nodes = set()

    # Wire on a frozen mask stays, so the branch stops where it reaches one
    def frozen(edge):
        return any(layer not in NEW_LAYERS for layer in elements[split[edge][0]].layers(tech))

    # The last wire below a frozen mask stays too, so that its landing keeps
    # the minimum area of its layer
    def beside_frozen(edge, node):
        index, first, second = split[edge]
        other = second if first == node else first
        return any(frozen(next_edge) for next_edge in incident[other] - removed_edges)

    while stack:
        node = stack.pop()
        if node in removed_nodes or node in terminal:
            continue
        live = incident[node] - removed_edges
        if len(live) > 1 or any(frozen(edge) or beside_frozen(edge, node) for edge in live):
            continue
        removed_nodes.add(node)
        for edge in live:
            removed_edges.add(edge)
            index, first, second = split[edge]
            stack.append(second if first == node else first)

    # A removed wire comes back where the metal left at its kept end, on
    # that layer, would fall below the layer's minimum area
    def kept_area(node):
        layer = node[0]
        boxes = []
        seen = {node}
        todo = [node]
        while todo:
            current = todo.pop()
            for edge in incident[current] - removed_edges:
                index, first, second = split[edge]
                boxes.extend(elements[index].boxes(tech).get(layer, []))
                if elements[index].kind != "segment":
                    continue
                for end in (first, second):
                    if end not in seen:
                        seen.add(end)
                        todo.append(end)
        return union_area(boxes)

    for edge in sorted(removed_edges):
        index, first, second = split[edge]
        layer = first[0]
        if elements[index].kind != "segment" or layer not in NEW_LAYERS or layer not in tech.min_area:
            continue
        kept = [node for node in (first, second) if node not in removed_nodes]
        if len(kept) == 1 and incident[kept[0]] - removed_edges and kept_area(kept[0]) < tech.min_area[layer]:
            removed_edges.discard(edge)

    # A kept wire end that loses its via keeps the via's metal on that
    # layer, so that the landing keeps the shape, and the minimum area,
    # that it has in the base
    landings = []
    for edge in sorted(removed_edges):
        index, first, second = split[edge]
        if elements[index].kind != "via":
            continue
        for node in (first, second):
            layer, point = node
            if node in removed_nodes or layer not in NEW_LAYERS or not incident[node] - removed_edges:
                continue
            for box in elements[index].boxes(tech).get(layer, []):
                x, y = point
                landings.append(Element("patch", layer, [point], rect=[box[0] - x, box[1] - y, box[2] - x, box[3] - y]))

    dead = set()
    for edge, (index, first, second) in enumerate(split):
        if edge in removed_edges:
            dead.add(index)
    for edge, (index, first, second) in enumerate(split):
        if edge not in removed_edges:
            dead.discard(index)
    for index, node in patches:
        if node in removed_nodes or (node in incident and incident[node] <= removed_edges):
            dead.add(index)
    return [element for index, element in enumerate(elements) if index not in dead] + landings, \
        [element for index, element in enumerate(elements) if index in dead]


TAP_HALF = 72
TAP_CLEAR = 36


def choose_tap(elements, tech, target):
    """Point on an M2 to M4 segment nearest the target, with room for a gap.

    Returns the segment's index, its layer, the point, the two boxes of the
    segment on either side of the gap, and the pin box in the gap.
    """
    best = None
    for index, element in enumerate(elements):
        if element.kind != "segment" or element.layer not in ("M2", "M3", "M4"):
            continue
        (x1, y1), (x2, y2) = element.points
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        margin = TAP_HALF + TAP_CLEAR
        if high - low < 2 * margin:
            continue
        for position in range(low + margin, high - margin + 1, 18):
            point = (position, y1) if horizontal else (x1, position)
            # No other shape of the net near the gap
            clear = True
            for other_index, other in enumerate(elements):
                if other_index == index:
                    continue
                for layer, boxes in other.boxes(tech).items():
                    if layer != element.layer:
                        continue
                    for box in boxes:
                        near = box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin
                        if near:
                            clear = False
            if not clear:
                continue
            distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
            if best is None or distance < best[0]:
                best = (distance, index, element.layer, point, low, high, horizontal)
    if best is None:
        return None
    distance, index, layer, point, low, high, horizontal = best
    half = tech.width[layer] // 2
    along = point[0] if horizontal else point[1]
    across = point[1] if horizontal else point[0]
    spans = [(low - half, along - TAP_HALF - TAP_CLEAR), (along + TAP_HALF + TAP_CLEAR, high + half)]
    pin_span = (along - TAP_HALF, along + TAP_HALF)
    if horizontal:
        gap_boxes = [(a, across - half, b, across + half) for a, b in spans]
        pin_box = (pin_span[0], across - half, pin_span[1], across + half)
    else:
        gap_boxes = [(across - half, a, across + half, b) for a, b in spans]
        pin_box = (across - half, pin_span[0], across + half, pin_span[1])
    return index, layer, point, gap_boxes, pin_box


def special_text(name, use, elements, tech, extra=()):
    """A held net as special wiring, shape for shape.

    Its pins are left off: the router checks access to every connected pin,
    and counts a held net's own vias against it.
    """
    paths = []
    rects = []
    for element in elements:
        if element.kind == "segment":
            (x1, y1), (x2, y2) = element.points
            width = tech.width[element.layer]
            paths.append(f"{element.layer} {width} ( {x1} {y1} {width // 2} ) ( {x2} {y2} {width // 2} )")
        elif element.kind == "via":
            x, y = element.points[0]
            paths.append(f"{element.layer} 0 ( {x} {y} ) {element.via}")
        else:
            x, y = element.points[0]
            dx1, dy1, dx2, dy2 = element.rect
            rects.append(f"+ RECT {element.layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
    text = f"- {name} + USE {use}"
    if paths:
        text += "\n      + ROUTED " + "\n      NEW ".join(paths)
    for rect in rects + list(extra):
        text += "\n      " + rect
    return text + " ;"


def load_inputs(args):
    layout = Def(args.base)
    tech = Tech(args.tech_lef, layout.dbu)
    tech.add_def_vias(layout.vias_text)
    cells = Cells(args.cell_lef)
    plan = json.load(open(args.plan))
    return layout, tech, cells, plan


def changed_pins(layout, plan):
    """Pins of every net after the change, and the pins each touched net gains and loses."""
    pins = {name: list(net.pins) for name, net in layout.nets.items()}
    gained = {}
    lost = {}
    for connection in plan["connections"]:
        pin = (connection["instance"], connection["pin"])
        if connection["old"] is not None:
            old = connection["old"]
            match = [candidate for candidate in pins.get(old, []) if candidate[0].replace("\\", "") == pin[0] and candidate[1] == pin[1]]
            if len(match) != 1:
                sys.exit(f"FAIL wiring: {pin_key(pin)} is not on net {old} in the base")
            pins[old].remove(match[0])
            lost.setdefault(old, []).append(match[0])
            pin = match[0]
        else:
            pin = (pin[0].replace("[", "\\[").replace("]", "\\]"), pin[1])
        pins.setdefault(connection["net"], []).append(pin)
        gained.setdefault(connection["net"], []).append(pin)
    return pins, gained, lost


def centre(boxes):
    xs = [(box[0] + box[2]) / 2 for layer in boxes for box in boxes[layer]]
    ys = [(box[1] + box[3]) / 2 for layer in boxes for box in boxes[layer]]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# Nets that the change leaves alone, and the kept wiring of those that it
# touches, are held as special wiring, so the router can neither move nor
# rip them. A net that gains a pin gets a branch to a tap on its own wire.
def scratch(args):
    layout, tech, cells, plan = load_inputs(args)
    pins, gained, lost = changed_pins(layout, plan)
    touched = sorted(set(gained) | set(lost))
    branches = {}
    taps = {}
    kept = {}
    report = []

    for name in touched:
        net = layout.nets.get(name)
        elements = net.elements if net else []
        old_pins = [pin for pin in pins[name] if pin not in gained.get(name, [])]
        if name in lost and elements:
            remaining = [pin_boxes(layout, cells, pin) for pin in old_pins]
            removed_boxes = [pin_boxes(layout, cells, pin) for pin in lost[name]]
            elements, dead = trim(elements, tech, remaining, removed_boxes)
            report.append(f"{name}: loses {', '.join(pin_key(pin) for pin in lost[name])}; "
                          f"{len(dead)} of {len(dead) + len(elements)} shapes served only those pins, on "
                          f"{' '.join(sorted({layer for element in dead for layer in element.layers(tech)}))}")
        if len(old_pins) <= 1 and elements and all(set(element.layers(tech)) <= NEW_LAYERS for element in elements):
            report.append(f"{name}: {len(elements)} shapes left on its one remaining pin go too")
            elements = []
        kept[name] = elements
        if name not in gained:
            continue
        if not elements:
            branches[name] = {"net": name, "pins": pins[name], "tap": None}
            continue
        # Tap: the point of the net's own M2 to M4 wire nearest the new pin,
        # chosen after reading the wiring near it by layer
        target = centre(pin_boxes(layout, cells, gained[name][0]))
        tap = choose_tap(elements, tech, target)
        if tap is None:
            sys.exit(f"FAIL wiring: {name} has no M2 to M4 segment with room for a tap")
        index, layer, point, gap_boxes, pin_box = tap
        layers = {}
        nearby = {}
        for element in elements:
            for element_layer in element.layers(tech):
                layers[element_layer] = layers.get(element_layer, 0) + 1
                x, y = element.points[0]
                if abs(x - point[0]) + abs(y - point[1]) < 5 * layout.dbu:
                    nearby[element_layer] = nearby.get(element_layer, 0) + 1
        span = (abs(point[0] - target[0]) + abs(point[1] - target[1])) / layout.dbu
        report.append(f"{name}: gains {', '.join(pin_key(pin) for pin in gained[name])}; base wiring by layer "
                      f"{dict(sorted(layers.items()))}, within 5 um of the tap {dict(sorted(nearby.items()))}; "
                      f"tap on {layer} at ({point[0] / layout.dbu:.3f}, {point[1] / layout.dbu:.3f}), "
                      f"{span:.2f} um from the new pin")
        taps[name] = {"element": index, "gap_boxes": gap_boxes, "layer": layer, "pin_box": pin_box}
        branches[f"{name}__branch"] = {"net": name, "pins": gained[name], "tap": [layer, list(point)]}

    # Scratch layout: held nets as special wiring, branches as regular nets
    special = []
    for name in layout.order:
        if name in branches:
            continue
        net = layout.nets[name]
        use = re.search(r"USE (\w+)", net.text)
        use = use.group(1) if use else "SIGNAL"
        if name in kept:
            held = kept[name]
            extra = []
            if name in taps:
                held = [element for index, element in enumerate(held) if index != taps[name]["element"]]
                extra = [f"+ RECT {taps[name]['layer']} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"
                         for box in taps[name]["gap_boxes"]]
            special.append(special_text(name, use, held, tech, extra))
        else:
            special.append(special_text(name, use, net.elements, tech))
    head = layout.head
    match = re.search(r"\nSPECIALNETS (\d+) ;", head)
    count = int(match.group(1)) + len(special)
    head = head[:match.start()] + f"\nSPECIALNETS {count} ;" + head[match.end():]
    end = head.index("END SPECIALNETS")
    head = head[:end] + "\n".join("    " + entry for entry in special) + "\n" + head[end:]
    tap_pins = []
    for name, tap in taps.items():
        box = tap["pin_box"]
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        tap_pins.append(f"- {name}__tap + NET {name}__branch + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER {tap['layer']} ( {box[0] - x} {box[1] - y} ) ( {box[2] - x} {box[3] - y} )\n"
                        f"        + FIXED ( {x} {y} ) N ;")
    match = re.search(r"\nPINS (\d+) ;", head)
    head = head[:match.start()] + f"\nPINS {int(match.group(1)) + len(tap_pins)} ;" + head[match.end():]
    end = head.index("END PINS")
    head = head[:end] + "\n".join("    " + entry for entry in tap_pins) + "\n" + head[end:]
    regular = []
    for name, branch in branches.items():
        branch_pins = branch["pins"] + ([("PIN", f"{branch['net']}__tap")] if branch.get("tap") else [])
        regular.append(net_text(name, branch_pins, "USE SIGNAL", []))
    with open(args.scratch, "w") as out:
        out.write(head)
        out.write(f"NETS {len(regular)} ;\n")
        for entry in regular:
            out.write("    " + entry + "\n")
        out.write(layout.tail)

    json.dump({"branches": branches, "touched": touched,
               "kept": {name: [element.text() for element in elements] for name, elements in kept.items()},
               "pins": {name: pins[name] for name in touched}},
              open(args.branches, "w"), indent=1)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"scratch layout: {len(special)} held nets, {len(branches)} branch nets")


def splice(args):
    layout, tech, cells, plan = load_inputs(args)
    state = json.load(open(args.branches))
    routed = Def(args.routed)
    entries = []
    report = []
    failures = []
    added_total = {}
    for name in layout.order + [name for name in state["touched"] if name not in layout.nets]:
        if name not in state["touched"]:
            entries.append(layout.nets[name].text)
            continue
        kept = parse_wiring(" NEW ".join(state["kept"][name])) if state["kept"][name] else []
        new = []
        for branch_name, branch in state["branches"].items():
            if branch["net"] != name:
                continue
            if branch_name not in routed.nets or not routed.nets[branch_name].elements:
                failures.append(f"{branch_name} has no wiring after routing")
                continue
            new += routed.nets[branch_name].elements
        for element in new:
            for layer in element.layers(tech):
                added_total[layer] = added_total.get(layer, 0) + 1
                if layer not in NEW_LAYERS:
                    failures.append(f"{name}: new shape on {layer}: {element.text()}")
        base = layout.nets.get(name)
        removed = []
        if base:
            kept_keys = {element.key() for element in kept}
            removed = [element for element in base.elements if element.key() not in kept_keys]
            for element in removed:
                for layer in element.layers(tech):
                    if layer not in NEW_LAYERS:
                        failures.append(f"{name}: removed shape on {layer}: {element.text()}")
        options = base.options if base else "USE SIGNAL"
        pins = [tuple(pin) for pin in state["pins"][name]]
        entries.append(net_text(name, pins, options, kept + new))
        report.append(f"{name}: {len(pins)} pins, kept {len(kept)} shapes, removed {len(removed)}, added {len(new)} "
                      f"({' '.join(sorted({layer for element in new for layer in element.layers(tech)}))})")
    layout.write(args.output, entries)
    report.append(f"nets rerouted {len(state['touched'])}: {' '.join(state['touched'])}")
    report.append(f"new shapes by layer {dict(sorted(added_total.items()))}")
    with open(args.report, "w") as out:
        out.write("\n".join(report + failures) + "\n")
    print("\n".join(report))
    if failures:
        print("\n".join(failures))
        sys.exit("FAIL wiring: " + f"{len(failures)} problems")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["scratch", "splice"])
    parser.add_argument("--base", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scratch")
    parser.add_argument("--routed")
    parser.add_argument("--output")
    args = parser.parse_args()
    scratch(args) if args.step == "scratch" else splice(args)


if __name__ == "__main__":
    main()
