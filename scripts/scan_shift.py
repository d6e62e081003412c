#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write their lengths for the shift testbench."""

import argparse
import re
import sys

CHAINS = 16
REG_CHAIN = 15
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+(\S+)\s*=\s*(\S+)\s*;")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)endmodule", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;)]")


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for name, body in MODULE.findall(text):
            pins = set()
            for group in OUTPUT.findall(body):
                pins.update(word.strip() for word in group.split(",") if word.strip())
            outputs[name] = pins
    return outputs


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^module lsl\b", text, re.M):
        sys.exit(f"FAIL {path} holds no module lsl")
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    cells = {}
    drivers = {}
    loads = {}
    aliases = {}
    unknown = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|wire)\b", statement):
            continue

        # An assign joins two nets; the port side is kept as a load of the other
        assign = ASSIGN.match(statement + ";")
        if assign:
            left, right = assign.groups()
            aliases[left] = right
            loads.setdefault(right, []).append(("<port>", left))
            continue

        instance = INSTANCE.match(statement + ";")
        if not instance:
            sys.exit("FAIL unparsed netlist statement: " + statement[:120])
        master, name, connections = instance.groups()
        if master not in outputs:
            unknown.add(master)
        pins = dict(PIN.findall(connections))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads, aliases, unknown


def is_buffer(master):
    return re.match(r"(BUF|HB\d|CKBUF)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def in_pin(pins):
    return pins.get("A")


def out_pin(pins):
    return pins.get("Y")


def chain_from(start, cells, loads, end_net):
    """Follow SI pins from a net; buffers and inverters on the way are counted."""
    flops = []
    inversions = 0
    net = start
    seen = set()
    while True:
        step = None
        pending = [(net, 0)]
        while pending and step is None:
            current, flips = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                if name == "<port>":
                    if pin == end_net:
                        step = ("end", None, flips)
                        break
                    continue
                master, pins = cells[name]
                if pin == "SI":
                    step = ("flop", name, flips)
                    break
                if pin == "A" and (is_buffer(master) or is_inverter(master)):
                    pending.append((out_pin(pins), flips + is_inverter(master)))
        if step is None:
            return flops, inversions, "cut after " + (flops[-1] if flops else "scan_in")
        kind, name, flips = step
        inversions += flips
        if kind == "end":
            return flops, inversions, None
        flops.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        if net is None:
            return flops, inversions, "no QN on " + name


def clock_root(net, cells, drivers, aliases):
    for _ in range(200):
        net = aliases.get(net, net)
        if net not in drivers:
            return net
        name, pin = drivers[net]
        master, pins = cells[name]
        if pin == "GCLK":
            net = pins.get("CLK")
        elif is_buffer(master) or is_inverter(master):
            net = in_pin(pins)
        else:
            return name
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    outputs = output_pins(args.models)
    cells, drivers, loads, aliases, unknown = read_netlist(args.netlist, outputs)
    failed = False
    if unknown:
        print("FAIL cells without a model: " + " ".join(sorted(unknown)))
        failed = True

    scan_flops = {name for name, (master, pins) in cells.items() if "SI" in pins}

    # Chains
    lengths = []
    inverts = []
    chained = set()
    print(f"{'chain':>5} {'length':>6} {'inv':>3}  {'clock':<14} structure")
    for index in range(CHAINS):
        flops, inversions, cut = chain_from(f"scan_in[{index}]", cells, loads, f"scan_out[{index}]")
        chained.update(flops)
        clocks = {}
        for flop in flops:
            root = clock_root(cells[flop][1].get("CLK"), cells, drivers, aliases)
            clocks[root] = clocks.get(root, 0) + 1
        expected = "reg_clk" if index == REG_CHAIN else "clk"
        notes = []
        if cut:
            notes.append(cut)
        if flops and set(clocks) != {expected}:
            notes.append("clocks " + ", ".join(f"{clock} x{count}" for clock, count in sorted(clocks.items())))
        if flops and re.search(r"\.stage1(\[\d+\])?\$", flops[-1]):
            notes.append("ends on synchronizer first stage " + flops[-1])
        clock_text = "+".join(sorted(clocks)) or "-"
        print(f"{index:>5} {len(flops):>6} {inversions % 2:>3}  {clock_text:<14} {'; '.join(notes) or 'ok'}")
        failed = failed or bool(notes)
        lengths.append(len(flops))
        inverts.append(inversions % 2)

    # Flops left off the chains, other than the reset synchronizers and spares
    spares = {name for name in scan_flops if name.startswith("spare_")}
    plain = sorted(name for name, (master, pins) in cells.items()
                   if re.match(r"DFF|SDF", master) and name not in chained | spares and
                   not (master.startswith("DFFASR") and re.search(r"reset\w*\.stage[12]\$", name)))
    print(f"scan flops {len(scan_flops)}, on chains {len(chained)}, spares {len(spares)}")
    if plain:
        print(f"FAIL {len(plain)} flops on no chain, first {plain[0]} ({cells[plain[0]][0]})")
        failed = True

    with open(args.include, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from " + args.netlist + "\n")
        handle.write("localparam int CHAIN_LENGTH [16] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit CHAIN_INVERT [16] = '{" + ", ".join(map(str, inverts)) + "};\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
