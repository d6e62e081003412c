#!/usr/bin/env python3
"""Logic patch for the border ECO, from the base layout's netlist and a new synthesis."""

import argparse
import gzip
import hashlib
import json
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "SE", "SI"}
SPARE_PREFIX = "spare_"
UNCHECKED_PORTS = ("scan_out",)
SIBLINGS = 400


def family(master):
    """Function of a cell without its drive strength and threshold voltage."""
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$", "", master)


def read_liberty(paths):
    """Output functions of the combinational cells; sequential cells are listed apart."""
    functions = {}
    sequential = set()
    for path in paths:
        cell = pin = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin is not None:
                    functions[cell][pin] = found.group(1)
    compiled = {}
    for cell, outputs in functions.items():
        if cell in sequential or not outputs:
            continue
        compiled[cell] = {}
        for pin, text in outputs.items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            compiled[cell][pin] = (names, compile(expression, cell + "/" + pin, "eval"))
    return compiled, sequential


def cut_value(key):
    """The same random pattern for the same cut point in both netlists.

    Uniform patterns almost never make a wide AND true, such as a counter at
    its maximum, so two nets that differ only there would look equal. Each
    eighth of the patterns therefore sets a cut point with its own
    probability, from 1/32 to 31/32."""
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    while len(words) * 256 < 5 * PATTERNS:
        seed = hashlib.sha256(seed).digest()
        words.append(int.from_bytes(seed, "little"))
    per_value = PATTERNS // 256
    values = []
    for index in range(5):
        total = 0
        for offset, word in enumerate(words[index * per_value:(index + 1) * per_value]):
            total |= word << (256 * offset)
        values.append(total & MASK)
    first, second, third, fourth, fifth = values
    segments = [
        first,
        second,
        first | second,
        first & second,
        first | second | third,
        first & second & third,
        first | second | third | fourth | fifth,
        first & second & third & fourth & fifth,
    ]
    size = PATTERNS // len(segments)
    total = 0
    for index, value in enumerate(segments):
        segment = ((1 << size) - 1) << (index * size)
        total |= value & segment
    return total


class Netlist:
    def __init__(self, path, functions, sequential):
        module = json.load(open(path))["modules"]["lsl"]
        self.functions = functions
        self.sequential = sequential
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                self.port_bit[(name, index)] = bit
        self.signature = {}

    def is_logic(self, cell):
        kind = self.cells[cell]["type"]
        return kind in self.functions

    def pin_name(self, cell, pin, index):
        bits = self.cells[cell]["connections"][pin]
        return pin if len(bits) == 1 else "%s[%d]" % (pin, index)

    def value(self, bit):
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return MASK
        if bit in self.signature:
            return self.signature[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.signature[top] = 0
                stack.pop()
                continue
            name, pin, index = source
            if name == "port":
                self.signature[top] = cut_value("port/%s/%d" % (pin, index))
                stack.pop()
                continue
            if not self.is_logic(name):
                self.signature[top] = cut_value("cell/%s/%s" % (name, self.pin_name(name, pin, index)))
                stack.pop()
                continue
            cell = self.cells[name]
            inputs = {}
            waiting = False
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"].get(input_pin) != "input":
                    continue
                input_bit = bits[0]
                if isinstance(input_bit, str):
                    inputs[input_pin] = MASK if input_bit == "1" else 0
                elif input_bit in self.signature:
                    inputs[input_pin] = self.signature[input_bit]
                else:
                    stack.append(input_bit)
                    waiting = True
            if waiting:
                continue
            names, code = self.functions[cell["type"]][pin]
            self.signature[top] = eval(code, {}, {n: inputs.get(n, 0) for n in names}) & MASK
            stack.pop()
        return self.signature[bit]

    def endpoints(self):
        """Register, clock gate and macro inputs, and output ports."""
        found = {}
        for name, cell in self.cells.items():
            if self.is_logic(name) or name.startswith(SPARE_PREFIX):
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "input" or pin in CLOCK_PINS:
                    continue
                for index, bit in enumerate(bits):
                    found[(name, self.pin_name(name, pin, index))] = bit
        for name, port in self.ports.items():
            if port["direction"] != "output" or name in UNCHECKED_PORTS:
                continue
            for index, bit in enumerate(port["bits"]):
                found[("port", "%s[%d]" % (name, index) if len(port["bits"]) > 1 else name)] = bit
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="base layout netlist as JSON")
    parser.add_argument("new", help="new synthesis netlist as JSON")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, functions, sequential)
    new = Netlist(arguments.new, functions, sequential)
    for netlist in (base, new):
        for bit in list(netlist.driver):
            netlist.value(bit)

    # Base nets by their function, each named by a pin on it. Of several
    # equal nets the least loaded is taken, so that a patch load lands on a
    # branch of a buffered net rather than on its trunk.
    base_net = {}
    base_load = {}
    for bit, signature in sorted(base.signature.items(), key=lambda item: str(item[0])):
        source = base.driver.get(bit)
        if source is None:
            continue
        name, pin, index = source
        if name.startswith(SPARE_PREFIX):
            continue
        load = len(base.loads.get(bit, []))
        if signature in base_net and base_load[signature] <= load:
            continue
        base_load[signature] = load
        if name == "port":
            base_net[signature] = ("port", pin if len(base.ports[pin]["bits"]) == 1 else "%s[%d]" % (pin, index))
        else:
            base_net[signature] = ("base", name, base.pin_name(name, pin, index))

    base_ends = base.endpoints()
    new_ends = new.endpoints()
    new_registers = sorted({name for name, _ in new_ends if name != "port" and name not in base.cells})
    changed = []
    for key, bit in sorted(new_ends.items()):
        if key[0] in new_registers:
            continue
        if key not in base_ends:
            print("endpoint %s/%s is not in the base" % key)
            return 1
        if new.value(bit) != base.value(base_ends[key]):
            changed.append(key)

    # copy the cones behind the changed and new endpoints, down to nets the base has
    cells = {}
    net_of = {}
    ties = {}

    def realize(bit):
        if isinstance(bit, str):
            signature = MASK if bit == "1" else 0
        else:
            signature = new.value(bit)
        if signature in base_net:
            return base_net[signature]
        if signature in (0, MASK):
            level = "high" if signature else "low"
            if level not in ties:
                name = "eco_tie_%s" % level
                cells[name] = ("TIEHIx1_ASAP7_75t_R" if signature else "TIELOx1_ASAP7_75t_R",
                               {"H" if signature else "L": ("new", name)})
                ties[level] = ("new", name)
            return ties[level]
        if bit in net_of:
            return net_of[bit]
        name, pin, index = new.driver[bit]
        if name == "port" or not (new.is_logic(name) or name in new_registers):
            raise RuntimeError("net from %s/%s has no equal in the base" % (name, pin))
        output = "eco_net_%d" % bit
        net_of[bit] = ("new", output)
        cell = new.cells[name]
        if name in new_registers:
            connections = {"QN": ("new", output)}
            cells[name] = (cell["type"], connections)
            return net_of[bit]
        patch_name = "eco_%d" % len(cells)
        connections = {}
        cells[patch_name] = (cell["type"], connections)
        for other_pin, bits in cell["connections"].items():
            if cell["port_directions"].get(other_pin) == "output":
                other_bit = bits[0]
                net_of[other_bit] = ("new", "eco_net_%d" % other_bit)
                connections[other_pin] = net_of[other_bit]
        for other_pin, bits in cell["connections"].items():
            if cell["port_directions"].get(other_pin) == "input":
                connections[other_pin] = realize(bits[0])
        return net_of[bit]

    # A base gate that only feeds the changed logic is kept, and only its
    # differing inputs are driven anew, so that a changed select costs one
    # pin and not a copy of every mux behind it.
    def fanout(bit):
        return len(base.loads.get(bit, [])) + sum(1 for port in base.ports.values()
                                                  if port["direction"] == "output" and bit in port["bits"])

    def rewire(base_bit, new_bit, depth):
        if isinstance(base_bit, str) or isinstance(new_bit, str) or depth > 4:
            return None
        if base.value(base_bit) == new.value(new_bit):
            return []
        source = base.driver.get(base_bit)
        target = new.driver.get(new_bit)
        if source is None or target is None or source[0] == "port" or target[0] == "port":
            return None
        base_cell, new_cell = source[0], target[0]
        if not base.is_logic(base_cell) or not new.is_logic(new_cell) or base_cell.startswith(SPARE_PREFIX):
            return None
        if fanout(base_bit) != 1:
            return None
        base_type = base.cells[base_cell]["type"]
        if family(base_type) == "BUF" and family(new.cells[new_cell]["type"]) != "BUF":
            return rewire(base.cells[base_cell]["connections"]["A"][0], new_bit, depth)
        if family(base_type) != family(new.cells[new_cell]["type"]) or source[1] != target[1]:
            return None
        actions = []
        for pin, bits in new.cells[new_cell]["connections"].items():
            if new.cells[new_cell]["port_directions"].get(pin) != "input":
                continue
            base_input = base.cells[base_cell]["connections"][pin][0]
            deeper = rewire(base_input, bits[0], depth + 1)
            if deeper is None:
                actions.append(((base_cell, pin), bits[0]))
            else:
                actions.extend(deeper)
        return actions

    reconnect = []
    rewired = 0
    for key in changed:
        actions = rewire(base_ends[key], new_ends[key], 0) if key[0] != "port" else None
        if actions is None:
            reconnect.append((key, realize(new_ends[key])))
            continue
        rewired += 1
        for pin_key, bit in actions:
            reconnect.append((pin_key, realize(bit)))
    for register in new_registers:
        bit = new.cells[register]["connections"]["QN"][0]
        realize(bit)
        connections = cells[register][1]
        connections["D"] = realize(new.cells[register]["connections"]["D"][0])
        clock = new.cells[register]["connections"]["CLK"][0]
        siblings = [name for name, pin, _ in new.loads.get(clock, [])
                    if pin == "CLK" and name in base.cells and "QN" in base.cells[name]["connections"]]
        if not siblings:
            print("new register %s has no clock sibling in the base" % register)
            return 1

        # registers of the same unit first
        def shared(name):
            common = 0
            for a, b in zip(name.split("."), register.split(".")):
                if a != b:
                    break
                common += 1
            return -common
        connections["CLK"] = ("sibling",) + tuple(sorted(siblings, key=lambda n: (shared(n), n))[:SIBLINGS])

    def tcl_ref(reference):
        return "{%s}" % " ".join("{%s}" % item for item in reference)

    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by eco/cone_patch.py; do not edit.\n")
        handle.write("set eco_cells {\n")
        for name, (master, connections) in cells.items():
            pins = " ".join("%s %s" % (pin, tcl_ref(reference)) for pin, reference in sorted(connections.items()))
            handle.write("    {{%s} %s {%s}}\n" % (name, master, pins))
        handle.write("}\nset eco_registers {%s}\n" % " ".join("{%s}" % name for name in new_registers))
        handle.write("set eco_reconnect {\n")
        for (inst, pin), reference in reconnect:
            handle.write("    {{%s} {%s} %s}\n" % (inst, pin, tcl_ref(reference)))
        handle.write("}\n")

    print("changed endpoints: %d (%d by rewiring), new registers: %d, patch cells: %d, pins reconnected: %d"
          % (len(changed), rewired, len(new_registers), len(cells), len(reconnect)))
    groups = {}
    for inst, pin in changed:
        groups.setdefault(re.sub(r"\[\d+\]", "[*]", "%s/%s" % (inst, pin)), 0)
        groups[re.sub(r"\[\d+\]", "[*]", "%s/%s" % (inst, pin))] += 1
    for group, count in sorted(groups.items()):
        print("  %4d %s" % (count, group))
    for register in new_registers:
        print("  new  %s" % register)
    kinds = {}
    for master, _ in cells.values():
        kinds[master] = kinds.get(master, 0) + 1
    print("patch cells by master: " + ", ".join("%s %d" % item for item in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
