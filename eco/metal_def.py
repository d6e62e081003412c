"""DEF and LEF reading for the metal-only change, in database units."""

import re

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Tech:
    """Layer widths and via layers from the technology LEF and the DEF's VIAS."""

    def __init__(self, tech_lef, dbu=1000):
        self.width = {}
        self.min_area = {}
        self.via_layers = {}
        self.via_rects = {}
        layer = None
        via = None
        via_layer = None
        for line in open(tech_lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer in ROUTING_LAYERS and layer not in self.width:
                self.width[layer] = round(float(words[1]) * dbu)
            elif words[0] == "AREA" and layer in ROUTING_LAYERS and via is None:
                self.min_area[layer] = float(words[1]) * dbu * dbu
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                self.via_layers[via] = []
                self.via_rects[via] = {}
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1]
                self.via_layers[via].append(via_layer)
            elif via is not None and words[0] == "RECT":
                box = [round(float(value) * dbu) for value in words[1:5]]
                self.via_rects[via].setdefault(via_layer, []).append(box)
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None

    def add_def_vias(self, vias_text):
        """Vias of the DEF's VIAS section, given as RECTs or by a via rule."""
        for entry in vias_text.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1)
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if rects:
                self.via_layers[name] = []
                self.via_rects[name] = {}
                for layer, *box in rects:
                    if layer not in self.via_layers[name]:
                        self.via_layers[name].append(layer)
                    self.via_rects[name].setdefault(layer, []).append([int(value) for value in box])
            elif layers:
                self.via_layers[name] = list(layers.groups())
                self.via_rects[name] = {}

    def metal_layers(self, via):
        return [layer for layer in self.via_layers[via] if layer in ROUTING_LAYERS]

    def cut_layer(self, via):
        return [layer for layer in self.via_layers[via] if layer not in ROUTING_LAYERS][0]


class Element:
    """One segment, via or patch of a regular wire."""

    def __init__(self, kind, layer, points, via=None, rect=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect

    def text(self):
        """The element as one path of a DEF regular wire."""
        if self.kind == "segment":
            (x1, y1), (x2, y2) = self.points
            return f"{self.layer} ( {x1} {y1} ) ( {x2} {y2} )"
        x, y = self.points[0]
        if self.kind == "via":
            return f"{self.layer} ( {x} {y} ) {self.via}"
        return f"{self.layer} ( {x} {y} ) RECT ( {' '.join(str(value) for value in self.rect)} )"

    def key(self):
        return self.text()

    def layers(self, tech):
        """Every layer that the element draws on, cut layers included."""
        if self.kind == "via":
            return list(tech.via_layers[self.via])
        return [self.layer]

    def boxes(self, tech):
        """Metal boxes of the element by layer, for connectivity."""
        if self.kind == "segment":
            (x1, y1), (x2, y2) = self.points
            half = tech.width[self.layer] // 2
            return {self.layer: [(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]}
        x, y = self.points[0]
        if self.kind == "patch":
            dx1, dy1, dx2, dy2 = self.rect
            return {self.layer: [(x + dx1, y + dy1, x + dx2, y + dy2)]}
        boxes = {}
        for layer in tech.metal_layers(self.via):
            rects = tech.via_rects[self.via].get(layer)
            if rects:
                boxes[layer] = [(x + a, y + b, x + c, y + d) for a, b, c, d in rects]
            else:
                half = tech.width[layer] // 2
                boxes[layer] = [(x - half, y - half, x + half, y + half)]
        return boxes


def parse_wiring(text):
    """Elements of a net's '+ ROUTED ... NEW ...' text."""
    elements = []
    for path in re.split(r"\bNEW\b", text):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        if index < len(tokens) and tokens[index] == "TAPER":
            index += 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    raise ValueError(f"unexpected point {values} in {path}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    elements.append(Element("segment", layer, [last, (x, y)]))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                rect = [int(value) for value in tokens[index + 2:close]]
                elements.append(Element("patch", layer, [last], rect=rect))
                index = close + 1
            elif re.match(r"^[A-Za-z_][\w]*$", token):
                elements.append(Element("via", layer, [last], via=token))
                index += 1
            else:
                raise ValueError(f"unexpected token {token} in {path}")
    return elements


class Net:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        head, _, wiring = text.partition("+ ROUTED")
        self.pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0])
        self.options = " + ".join(re.findall(r"\+ ((?:USE \w+|NONDEFAULTRULE \S+|SOURCE \w+))", head))
        self.elements = parse_wiring(wiring.rstrip().rstrip(";")) if wiring else []


class Def:
    """The DEF as text before, inside and after its NETS section."""

    def __init__(self, path):
        text = open(path).read()
        start = text.index("\nNETS ") + 1
        end = text.index("END NETS", start)
        self.head = text[:start]
        self.tail = text[end:]
        self.nets = {}
        self.order = []
        body = text[start:end]
        body = body[body.index(";") + 1:]
        for entry in re.split(r";\s*\n", body):
            entry = entry.strip()
            if not entry:
                continue
            name = entry.split()[1]
            self.nets[name] = Net(name, entry + " ;")
            self.order.append(name)
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.head).group(1))
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", self.head, re.M):
            name, master, x, y, orient = match.groups()
            self.components[name.replace("\\", "")] = (master, int(x), int(y), orient)
        vias = re.search(r"\nVIAS \d+ ;(.*?)END VIAS", self.head, re.S)
        self.vias_text = vias.group(1) if vias else ""

    def write(self, path, nets_text):
        with open(path, "w") as out:
            out.write(self.head)
            out.write(f"NETS {len(nets_text)} ;\n")
            for entry in nets_text:
                out.write("    " + entry + "\n")
            out.write(self.tail)


def net_text(name, pins, options, elements):
    """A regular net entry with its wiring."""
    pin_text = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
    text = f"- {name} {pin_text} + {options}" if options else f"- {name} {pin_text}"
    if elements:
        text += "\n      + ROUTED " + "\n      NEW ".join(element.text() for element in elements)
    return text + " ;"


class Cells:
    """Pin shapes of standard cells, from their LEF, by master and pin."""

    def __init__(self, lef_paths):
        self.size = {}
        self.pins = {}
        for path in lef_paths:
            macro = None
            pin = None
            layer = None
            for line in open(path):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = []
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    self.pins[macro][pin].append((layer, [float(value) for value in words[1:5]]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def pin_boxes(self, component, pin, dbu):
        """Boxes of a placed instance's pin, by layer, in database units."""
        master, x, y, orient = component
        width, height = (round(value * dbu) for value in self.size[master])
        boxes = {}
        for layer, (x1, y1, x2, y2) in self.pins[master][pin]:
            x1, y1, x2, y2 = (round(value * dbu) for value in (x1, y1, x2, y2))
            if orient == "N":
                box = (x + x1, y + y1, x + x2, y + y2)
            elif orient == "S":
                box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
            elif orient == "FN":
                box = (x + width - x2, y + y1, x + width - x1, y + y2)
            elif orient == "FS":
                box = (x + x1, y + height - y2, x + x2, y + height - y1)
            else:
                raise ValueError(f"orientation {orient} of a standard cell")
            boxes.setdefault(layer, []).append(box)
        return boxes


def touches(first, second):
    """Whether two boxes overlap or abut."""
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def boxes_touch(first, second):
    for layer, boxes in first.items():
        for box in boxes:
            for other in second.get(layer, []):
                if touches(box, other):
                    return True
    return False
