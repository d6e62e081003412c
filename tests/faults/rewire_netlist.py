#!/usr/bin/env python3
# Deliberate test bug: damages the netlist that it is given, in place, by
# rewiring or replacing cells. Run it only on a copy of the build, for the
# fault checks.

import argparse
import re
import sys


def statement(text, instance):
    """Span of an instance statement, from its master to its semicolon."""
    name = re.escape("\\" + instance) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", instance) else re.escape(instance) + r"\b"
    found = re.search(r"^\s*\w+\s+" + name + r"[^;]*;", text, re.M)
    if not found:
        sys.exit(f"FAIL no instance {instance} in the netlist")
    return found.start(), found.end()


def pin_net(body, pin):
    found = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", body)
    if not found:
        sys.exit(f"FAIL no pin {pin} in: {body.strip()[:120]}")
    return found


def tie(text, instances, pin, value):
    for instance in instances:
        start, end = statement(text, instance)
        body = text[start:end]
        found = pin_net(body, pin)
        print(f"{instance}.{pin}: {found.group(1)} -> {value}")
        body = body[:found.start(1)] + value + body[found.end(1):]
        text = text[:start] + body + text[end:]
    return text


def swap(text, pin, first, second):
    nets = []
    for instance in (first, second):
        start, end = statement(text, instance)
        nets.append(pin_net(text[start:end], pin).group(1))
    for instance, net in ((first, nets[1]), (second, nets[0])):
        text = tie(text, [instance], pin, net)
    return text


# An asynchronous set and reset flop becomes the plain flop of the same
# drive and threshold, without its RESETN and SETN pins.
def unreset(text, instances):
    for instance in instances:
        start, end = statement(text, instance)
        body = text[start:end]
        master = re.match(r"\s*(\w+)", body).group(1)
        if not master.startswith("DFFASRHQN"):
            sys.exit(f"FAIL {instance} is a {master}, not a flop with asynchronous reset")
        plain = master.replace("DFFASRHQN", "DFFHQN")
        body = body.replace(master, plain, 1)
        body = re.sub(r",\s*\.(RESETN|SETN)\([^()]*\)|\.(RESETN|SETN)\([^()]*\)\s*,", "", body)
        print(f"{instance}: {master} -> {plain}")
        text = text[:start] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    actions = parser.add_subparsers(dest="action", required=True)
    tie_parser = actions.add_parser("tie", help="connect a pin of each instance to a constant or another net")
    tie_parser.add_argument("pin")
    tie_parser.add_argument("value")
    tie_parser.add_argument("instances", nargs="+")
    swap_parser = actions.add_parser("swap", help="exchange the nets on one pin of two instances")
    swap_parser.add_argument("pin")
    swap_parser.add_argument("first")
    swap_parser.add_argument("second")
    unreset_parser = actions.add_parser("unreset", help="replace flops with asynchronous reset by plain flops")
    unreset_parser.add_argument("instances", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.action == "tie":
        text = tie(text, args.instances, args.pin, args.value)
    elif args.action == "swap":
        text = swap(text, args.pin, args.first, args.second)
    else:
        text = unreset(text, args.instances)
    with open(args.netlist, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
