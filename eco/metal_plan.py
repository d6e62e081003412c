"""Plan of the metal-only change on the base's routed netlist."""

import argparse
import json
import math
import re
import sys

from metal_def import Def

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SPARE_GROUPS = ["regs", "gain", "resolver", "stats"]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index("module lsl"):]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, pattern):
        names = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(names) != 1:
            sys.exit(f"FAIL plan: {len(names)} instances match {pattern}")
        return names[0]


def cell_function(cell, values):
    """Output of a kit logic cell, or None for a cell that we do not evaluate."""
    base = re.sub(r"(x\d+f?|xp\d+)_ASAP7_75t_\w+$", "", cell)
    if base == "INV":
        return 1 - values["A"]
    if base in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return values["A"]
    match = re.fullmatch(r"(AND|OR|NAND|NOR|XOR|XNOR)(\d)", base)
    if match:
        inputs = [values[pin] for pin in "ABCDE"[:int(match.group(2))]]
        operation = match.group(1)
        if operation in ("AND", "NAND"):
            result = int(all(inputs))
        elif operation in ("OR", "NOR"):
            result = int(any(inputs))
        else:
            result = sum(inputs) % 2
        return 1 - result if operation in ("NAND", "NOR", "XNOR") else result
    match = re.fullmatch(r"(AO|OA|AOI|OAI)(\d+)", base)
    if match:
        groups = []
        for index, size in enumerate(match.group(2)):
            letter = "ABCDE"[index]
            size = int(size)
            if size == 1:
                groups.append([values[letter] if letter in values else values[letter + "1"]])
            else:
                groups.append([values[f"{letter}{number}"] for number in range(1, size + 1)])
        if match.group(1).startswith("AO"):
            result = int(any(all(group) for group in groups))
        else:
            result = int(all(any(group) for group in groups))
        return 1 - result if match.group(1).endswith("I") else result
    return None


def truth_table(netlist, net, inputs, memo):
    """Values of a net over every assignment of the input nets (None if it depends on others)."""
    if net in memo:
        return memo[net]
    memo[net] = None
    if net in inputs:
        table = tuple((assignment >> inputs.index(net)) & 1 for assignment in range(1 << len(inputs)))
        memo[net] = table
        return table
    if net not in netlist.driver:
        return None
    name, pin = netlist.driver[net]
    cell, pins = netlist.cells[name]
    if pin != "Y":
        return None
    tables = {}
    for input_pin, input_net in pins.items():
        if input_pin == "Y":
            continue
        table = truth_table(netlist, input_net, inputs, memo)
        if table is None:
            return None
        tables[input_pin] = table
    result = []
    for assignment in range(1 << len(inputs)):
        value = cell_function(cell, {pin: table[assignment] for pin, table in tables.items()})
        if value is None:
            return None
        result.append(value)
    memo[net] = tuple(result)
    return memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("record")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    layout = Def(args.def_file)
    dbu = layout.dbu

    def place(name):
        master, x, y, orient = layout.components[name]
        return (x / dbu, y / dbu)

    def distance(first, second):
        (x1, y1), (x2, y2) = place(first), place(second)
        return abs(x1 - x2) + abs(y1 - y2)

    connections = []
    spares = []
    used = set()

    def spare(function, near, joins):
        """Nearest free spare of a function, from the register file's group first."""
        for group in SPARE_GROUPS:
            names = [name for name, (cell, pins) in netlist.cells.items()
                     if name.startswith(f"spare_{group}_{function}_") and name not in used
                     and not any(netlist.driver.get(net) == (name, pin) and netlist.loads.get(net)
                                 for pin, net in pins.items() if pin in OUTPUT_PINS)]
            if names:
                name = min(names, key=lambda candidate: distance(candidate, near))
                used.add(name)
                spares.append({"instance": name, "function": function, "group": group,
                               "joins": joins, "distance_um": round(distance(name, near), 2)})
                return name
        sys.exit(f"FAIL plan: no spare {function} is left in any group")

    def connect(instance, pin, net):
        old = netlist.cells[instance][1].get(pin)
        connections.append({"instance": instance, "pin": pin, "net": net, "old": old})

    # Nets are found by their function, not by their names, and each new
    # gate is the nearest spare of its function, the register file's group first

    # Written DIM_ENABLE register: D becomes the core reset ORed with the old next state
    dim = netlist.find(r"u_regs\.dim_enable\$\S*")
    old_next = netlist.cells[dim][1]["D"]

    # Core reset: high while the synchronizer's inverted output is high and
    # the test bypass is low. The timing repair may have split or inverted
    # the gates that make it, so every net of that function is a candidate.
    stage2 = netlist.find(r"u_core_reset\.stage2\$_DFF_PN0_")
    stage2_qn = netlist.cells[stage2][1]["QN"]
    bypass = "u_core_reset.reset_bypass"
    if bypass not in netlist.driver:
        sys.exit(f"FAIL plan: no net {bypass} in the netlist")
    reset_memo = {}
    # Assignments count the synchronizer's QN in bit 0 and the bypass in bit 1
    reset_high = [net for net in netlist.driver if netlist.loads.get(net)
                  and truth_table(netlist, net, [stage2_qn, bypass], reset_memo) == (0, 1, 0, 0)]
    if not reset_high:
        sys.exit("FAIL plan: no net carries the core reset")

    nor_gate = spare("NOR2x1", dim, "DIM_ENABLE reset term")
    inverter = spare("INVx1", dim, "DIM_ENABLE reset term")

    # The reset copy with a load nearest the new gate, so the wide nets of the tree gain no pin
    def nearest_load(net, instance):
        return min(distance(name, instance) for name, pin in netlist.loads[net]
                   if name in layout.components)
    reset_tap = min(reset_high, key=lambda net: (nearest_load(net, nor_gate), len(netlist.loads[net])))

    connect(nor_gate, "A", reset_tap)
    connect(nor_gate, "B", old_next)
    connect(nor_gate, "Y", "metal_dim_enable_set_n")
    connect(inverter, "A", "metal_dim_enable_set_n")
    connect(inverter, "Y", "metal_dim_enable_next")
    connect(dim, "D", "metal_dim_enable_next")

    # Read data of ID bits 0 and 1, ahead of the read data register's enable
    addresses = [netlist.cells[netlist.find(rf"u_regs\.access_addr\[{bit}\]\$\S*")][1]["QN"] for bit in range(8)]
    write_enable = netlist.cells[netlist.find(r"u_regs\.access_we\$\S*")][1]["QN"]
    memo = {}
    # The inputs are the registers' inverted outputs, so address 0 reads all ones
    nonzero = tuple(int((assignment & 0xFF) != 0xFF) for assignment in range(512))
    candidates = [net for net in netlist.driver
                  if truth_table(netlist, net, addresses + [write_enable], memo) == nonzero]
    if not candidates:
        sys.exit("FAIL plan: no net decodes a non-zero register address")
    address_nonzero = min(candidates, key=lambda net: len(netlist.loads.get(net, [])))

    read_bits = []
    for bit in (0, 1):
        register = netlist.find(rf"u_regs\.core_rdata\[{bit}\]\$\S*")
        select = netlist.cells[register][1]["D"]
        driver, pin = netlist.driver[select]
        cell, pins = netlist.cells[driver]
        # AO32: read data, strobe and read (not write) in the first term, hold in the second
        if not cell.startswith("AO32"):
            sys.exit(f"FAIL plan: the read data register bit {bit} is fed by {cell}, not an AO32")
        read_bits.append((bit, register, driver, pins["A1"]))

    address_zero_inverter = spare("INVx1", read_bits[0][2], "ID address decode")
    connect(address_zero_inverter, "A", address_nonzero)
    connect(address_zero_inverter, "Y", "metal_id_address_zero")
    for bit, register, driver, read_data in read_bits:
        xor_gate = spare("XOR2x2", driver, f"ID bit {bit}")
        connect(xor_gate, "A", read_data)
        connect(xor_gate, "B", "metal_id_address_zero")
        connect(xor_gate, "Y", f"metal_id_read_data_{bit}")
        connect(driver, "A1", f"metal_id_read_data_{bit}")

    plan = {
        "connections": connections,
        "spares": spares,
        "endpoints": [f"{dim}/D"] + [f"{register}/D" for bit, register, driver, read_data in read_bits],
        "reset_tap": reset_tap,
        "reset_candidates": {net: len(netlist.loads[net]) for net in reset_high},
        "address_nonzero": address_nonzero,
        "address_candidates": {net: len(netlist.loads.get(net, [])) for net in candidates},
    }
    json.dump(plan, open(args.plan, "w"), indent=1)

    with open(args.record, "w") as record:
        record.write(f"{'spare':<24} {'group':<6} {'joins':<26} distance (um)\n")
        for entry in spares:
            record.write(f"{entry['instance']:<24} {entry['group']:<6} {entry['joins']:<26} {entry['distance_um']}\n")
        record.write(f"reset tap {reset_tap} ({len(netlist.loads[reset_tap])} loads) of "
                     f"{len(reset_high)} reset copies: {plan['reset_candidates']}\n")
        record.write(f"non-zero address decode {address_nonzero} of {plan['address_candidates']}\n")
        for entry in connections:
            record.write(f"{entry['instance']}/{entry['pin']}: {entry['old']} -> {entry['net']}\n")
    print(open(args.record).read())


if __name__ == "__main__":
    main()
