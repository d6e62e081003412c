#!/usr/bin/env python3
"""Trace the 18 scan chains of an lsl_top netlist through the block's netlist under u_lsl."""

import argparse
import re
import sys

from scan_shift import chain_from, clock_root, output_pins

CHAINS = 18
BLOCK_CHAINS = 16
CHAIN_CLOCK = ["clk"] * 15 + ["reg_clk", "clk", "reg_clk"]
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+(\S+)\s*=\s*(\S+)$")
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
TOKEN = re.compile(r"\\\S+|[^\s,{}]+")
CONSTANT = re.compile(r"(\d+)'[bB]([01xXzZ]+)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_module(path, module):
    """Ports, ranges, instances and assigns of one module of a netlist."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^\s*module\s+" + module + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"FAIL {path} holds no module {module}")
    body = found.group(1)
    body = body[body.index(";") + 1:]

    ports = {}
    ranges = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue

        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in (plain(word.strip()) for word in names.split(",")):
                if msb is not None:
                    ranges[name] = (int(msb), int(lsb))
                if kind != "wire":
                    ports[name] = kind
            continue

        assign = ASSIGN.match(statement)
        if assign:
            assigns.append((plain(assign.group(1)), plain(assign.group(2))))
            continue

        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"FAIL unparsed statement in {path}: " + statement[:120])
        master, name, connections = instance.groups()
        instances.append((master, plain(name), PIN.findall(connections)))
    return ports, ranges, instances, assigns


def bits(expression, ranges):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            sys.exit("FAIL unparsed concatenation: " + expression[:120])
        nets = []
        for token in TOKEN.findall(expression[1:-1]):
            nets.extend(bits(token, ranges))
        return nets
    constant = CONSTANT.match(expression)
    if constant:
        width, value = int(constant.group(1)), constant.group(2).rjust(int(constant.group(1)), "0")
        return [f"1'b{digit}" for digit in value[-width:]]
    name = plain(expression)
    select = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if select:
        base, high, low = select.group(1), int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Nets:
    """Nets joined across assigns and the block's ports, each named by its top port where it has one."""

    def __init__(self, port_bits):
        self.parent = {}
        self.port_bits = port_bits

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second in self.port_bits and first not in self.port_bits:
            first, second = second, first
        self.parent[second] = first


def flatten(top_path, block_path, instance, block_master, outputs):
    top_ports, top_ranges, top_instances, top_assigns = read_module(top_path, "lsl_top")
    block_ports, block_ranges, block_instances, block_assigns = read_module(block_path, block_master)

    port_bits = set()
    outputs_top = []
    for name, kind in top_ports.items():
        names = bits(name, top_ranges)
        port_bits.update(names)
        if kind == "output":
            outputs_top.extend(names)
    nets = Nets(port_bits)

    # The block's ports take the top's nets at the instance pins
    hosts = [entry for entry in top_instances if entry[0] == block_master]
    if len(hosts) != 1 or hosts[0][1] != instance:
        sys.exit(f"FAIL expected one {block_master} instance {instance}, found "
                 + (", ".join(entry[1] for entry in hosts) or "none"))
    prefix = instance + "/"
    for pin, expression in hosts[0][2]:
        if pin not in block_ports:
            sys.exit(f"FAIL {instance}.{pin} is no port of {block_master}")
        inner = bits(pin, block_ranges)
        outer = bits(expression, top_ranges)
        if outer and len(outer) != len(inner):
            sys.exit(f"FAIL {instance}.{pin}: {len(outer)} nets on a {len(inner)}-bit port")
        for inside, outside in zip(inner, outer):
            nets.join(outside, prefix + inside)

    for left, right in top_assigns:
        nets.join(left, right)
    for left, right in block_assigns:
        nets.join(prefix + left, prefix + right)

    # Leaf cells of both levels. Bus pins are left out, since only the memories have them.
    cells = {}
    for level, entries in (("", top_instances), (prefix, block_instances)):
        for master, name, connections in entries:
            if level == "" and master == block_master:
                continue
            pins = {pin: level + plain(net) for pin, net in connections if not net.startswith("{")}
            cells[level + name] = (master, pins)

    drivers = {}
    loads = {}
    unknown = set()
    for name, (master, pins) in cells.items():
        if master not in outputs:
            unknown.add(master)
        for pin, net in pins.items():
            net = nets.find(net)
            pins[pin] = net
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for name in outputs_top:
        loads.setdefault(nets.find(name), []).append(("<port>", name))
    return cells, drivers, loads, unknown, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of lsl_top")
    parser.add_argument("block", help="netlist of the block")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--instance", default="u_lsl")
    parser.add_argument("--master", default="lsl")
    args = parser.parse_args()

    outputs = output_pins(args.models)
    cells, drivers, loads, unknown, nets = flatten(args.netlist, args.block, args.instance, args.master, outputs)
    prefix = args.instance + "/"
    failed = False
    if unknown:
        print("FAIL cells without a model: " + " ".join(sorted(unknown)))
        failed = True

    scan_flops = {name for name, (master, pins) in cells.items() if "SI" in pins}
    shell_clocks = {}
    for name in scan_flops - {name for name in scan_flops if name.startswith(prefix)}:
        root = clock_root(cells[name][1].get("CLK"), cells, drivers, {})
        shell_clocks[root] = shell_clocks.get(root, 0) + 1

    # Chains
    lengths = []
    inverts = []
    chained = set()
    print(f"{'chain':>5} {'length':>6} {'inv':>3}  {'clock':<14} {'level':<6} structure")
    for index in range(CHAINS):
        flops, inversions, cut = chain_from(nets.find(f"scan_in[{index}]"), cells, loads, f"scan_out[{index}]")
        chained.update(flops)
        clocks = {}
        for flop in flops:
            root = clock_root(cells[flop][1].get("CLK"), cells, drivers, {})
            clocks[root] = clocks.get(root, 0) + 1
        inside = sum(flop.startswith(prefix) for flop in flops)
        notes = []
        if cut:
            notes.append(cut)
        if flops and set(clocks) != {CHAIN_CLOCK[index]}:
            notes.append("clocks " + ", ".join(f"{clock} x{count}" for clock, count in sorted(clocks.items())))
        if index < BLOCK_CHAINS and inside != len(flops):
            notes.append(f"{len(flops) - inside} shell flops on a chain of the block")
        if index >= BLOCK_CHAINS and inside:
            notes.append(f"{inside} flops of {args.instance} on a chain of the shell")
        if flops and re.search(r"\.stage1(\[\d+\])?\$", flops[-1]):
            notes.append("ends on synchronizer first stage " + flops[-1])
        level = args.instance if index < BLOCK_CHAINS else "shell"
        clock_text = "+".join(sorted(clocks)) or "-"
        print(f"{index:>5} {len(flops):>6} {inversions % 2:>3}  {clock_text:<14} {level:<6} {'; '.join(notes) or 'ok'}")
        failed = failed or bool(notes)
        lengths.append(len(flops))
        inverts.append(inversions % 2)

    # Flops left off the chains, other than the reset synchronizers and the block's spares
    spares = {name for name in scan_flops if name.startswith(prefix + "spare_")}
    unchained = sorted(name for name, (master, pins) in cells.items()
                       if re.match(r"DFF|SDF", master) and name not in chained | spares and
                       not (master.startswith("DFFASR") and re.search(r"reset\w*\.stage[12]\$", name)))
    print(f"scan flops {len(scan_flops)}, on chains {len(chained)}, spares {len(spares)}; shell scan flops "
          + ", ".join(f"{clock} {count}" for clock, count in sorted(shell_clocks.items())))
    if unchained:
        print(f"FAIL {len(unchained)} flops on no chain, first {unchained[0]} ({cells[unchained[0]][0]})")
        failed = True

    with open(args.include, "w") as handle:
        handle.write("// Generated by scripts/top_scan_shift.py from " + args.netlist + " and " + args.block + "\n")
        handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write(f"localparam bit CHAIN_INVERT [{CHAINS}] = '{{" + ", ".join(map(str, inverts)) + "};\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
