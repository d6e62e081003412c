#!/usr/bin/env python3
"""Copy a netlist of lsl with one known fault, for the scan and reset checks to catch."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from scan_shift import chain_from, output_pins, read_netlist  # noqa: E402


def instance_span(text, name):
    start = text.index(" " + name + " ")
    end = text.index(";", start)
    return start, end


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"no pin {pin} on {name}")
    return text[:start] + block + text[end:]


def chain_flop(cells, loads, chain, position):
    flops, _, cut = chain_from(f"scan_in[{chain}]", cells, loads, f"scan_out[{chain}]")
    if cut or len(flops) <= position:
        sys.exit(f"chain {chain} has no flop {position}")
    return flops[position]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["cut", "enable", "clock", "reset_tie", "hold"])
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    cells, _, loads, _, _ = read_netlist(args.netlist, output_pins(args.models))

    # Chain 7 cut in the middle: flop 300 shifts in a constant
    if args.fault == "cut":
        name = chain_flop(cells, loads, 7, 300)
        text = reconnect(text, name, "SI", "1'b0")

    # Chain 3: flop 100 never sees scan_en, so it captures instead of shifting
    elif args.fault == "enable":
        name = chain_flop(cells, loads, 3, 100)
        text = reconnect(text, name, "SE", "1'b0")

    # Chain 2: flop 50 on reg_clk, so the chain mixes clocks
    elif args.fault == "clock":
        name = chain_flop(cells, loads, 2, 50)
        text = reconnect(text, name, "CLK", "reg_clk")

    # Core reset synchronizer without its clear, so the core is never reset
    elif args.fault == "reset_tie":
        names = [name for name, (master, _) in cells.items()
                 if master.startswith("DFFASR") and re.search(r"u_core_reset\.stage[12]\$", name)]
        if len(names) != 2:
            sys.exit("core reset synchronizer not found")
        for name in names:
            text = reconnect(text, name, "RESETN", "1'b1")

    # vo_valid register holds its value and so never leaves X
    else:
        names = [name for name, (master, _) in cells.items()
                 if master.startswith("SDFH") and re.search(r"\.vo_valid\$", name)]
        if len(names) != 1:
            sys.exit("vo_valid register not found")
        name = names[0]
        state = cells[name][1]["QN"]
        text = reconnect(text, name, "D", "bad_hold")
        inverter = f" INVx1_ASAP7_75t_R bad_hold_inv (.A({state}),\n    .Y(bad_hold));\n"
        text = text.replace("\n wire ", "\n wire bad_hold;\n wire ", 1)
        text = text.replace("\nendmodule", "\n" + inverter + "endmodule", 1)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.fault}: {name}")


if __name__ == "__main__":
    main()
