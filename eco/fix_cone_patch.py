#!/usr/bin/env python3
"""Logic patch for lsl_fix on the border change's layout netlist.

The border change's cone copy is run with two differences. Gates that the
border change built on spare cells count as logic of the start, so their
nets are reused rather than copied again, and only the spares that it left
free (with the spare tie cells) stay out of the netlist. A register whose
name after synthesis differs from the layout's only in its kind of flop,
as after a new reset value, keeps the layout's name, so that its next-state
cone is patched instead of a second flop being added."""

import argparse
import json
import re
import sys

sys.dont_write_bytecode = True
import cone_patch  # noqa: E402

REGISTER = re.compile(r"^(.+?)\$(_[A-Z0-9_]+_)$")

# Cut points of both netlists, numbered in order of first use
CUT_INDEX = {}


def cut_bit(key):
    return 1 << CUT_INDEX.setdefault(key, len(CUT_INDEX))


# Start netlist, whose gates with two outputs in use are kept from rewiring
START_PATH = None


class SupportNetlist(cone_patch.Netlist):
    """Nets keyed by their random-pattern value and by the cut points behind them.

    Random patterns miss a difference that needs many inputs at once, such
    as a new term in a register's enable behind a wide AND, and a changed
    register then looks unchanged, or a new net takes an old net with
    another function. A net is therefore taken as equal to another only if
    both values and both sets of cut points agree, so a term that reaches a
    new register or port always counts as a change."""

    def __init__(self, path, functions, sequential):
        super().__init__(path, functions, sequential)
        if path != START_PATH:
            return

        # No gate of the start netlist is rewired. The cone copy takes a
        # start net wherever its function is needed, and a rewired gate
        # would give that net another function: in the map reader one
        # inverter was rewired for one pin of a mux while another pin of
        # the same mux took the inverter's old function. Every start gate
        # is given a kind of its own, which the rewiring takes for a
        # different function, so each changed endpoint gets a copied cone.
        for cell in self.cells.values():
            if cell["type"] in self.functions:
                kept = cell["type"] + "_kept"
                self.functions.setdefault(kept, self.functions[cell["type"]])
                cell["type"] = kept

    def value(self, bit):
        if bit in ("0", "x", "z"):
            return (0, 0)
        if bit == "1":
            return (cone_patch.MASK, 0)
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
                self.signature[top] = (0, 0)
                stack.pop()
                continue
            name, pin, index = source
            if name == "port" or not self.is_logic(name):
                if name == "port":
                    key = "port/%s/%d" % (pin, index)
                else:
                    key = "cell/%s/%s" % (name, self.pin_name(name, pin, index))
                self.signature[top] = (cone_patch.cut_value(key), cut_bit(key))
                stack.pop()
                continue
            cell = self.cells[name]
            inputs = {}
            support = 0
            waiting = False
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"].get(input_pin) != "input":
                    continue
                input_bit = bits[0]
                if isinstance(input_bit, str):
                    inputs[input_pin] = cone_patch.MASK if input_bit == "1" else 0
                elif input_bit in self.signature:
                    inputs[input_pin], input_support = self.signature[input_bit]
                    support |= input_support
                else:
                    stack.append(input_bit)
                    waiting = True
            if waiting:
                continue
            names, code = self.functions[cell["type"]][pin]
            self.signature[top] = (eval(code, {}, {n: inputs.get(n, 0) for n in names}) & cone_patch.MASK, support)
            stack.pop()
        return self.signature[bit]


def used_spares(path):
    """Spare cells that the spare list marks as used, with its own check that it was read."""
    used, free = set(), set()
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[1].startswith(cone_patch.SPARE_PREFIX):
            (used if fields[3] == "used" else free).add(fields[1])
    if not used and not free:
        sys.exit("no spare cells in %s" % path)
    return used, free


def register_stems(cells):
    stems = {}
    for name in cells:
        found = REGISTER.match(name)
        if found:
            stems.setdefault(found.group(1), []).append(name)
    return stems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="border change's layout netlist as JSON")
    parser.add_argument("new", help="new synthesis netlist as JSON")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--free-spares", required=True, help="spare list of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    base_cells = json.load(open(arguments.base))["modules"]["lsl"]["cells"]
    used, free = used_spares(arguments.free_spares)
    outside = sorted(name for name in base_cells if name.startswith(cone_patch.SPARE_PREFIX) and name not in used)
    missing = sorted(name for name in free if name not in base_cells)
    if missing:
        sys.exit("free spares not in the netlist: %s" % " ".join(missing))

    # cone_patch tests names with str.startswith, which also takes a tuple:
    # with exact names it leaves out these cells and keeps every other, as
    # long as no kept name begins with one of them.
    left_out = set(outside)
    for name in outside:
        longer = [other for other in base_cells if other not in left_out and other.startswith(name)]
        if longer:
            sys.exit("spare name %s is the start of %s" % (name, longer[0]))
    cone_patch.SPARE_PREFIX = tuple(outside)

    # Registers renamed by synthesis only in their kind
    new_json = json.load(open(arguments.new))
    new_cells = new_json["modules"]["lsl"]["cells"]
    base_stems = register_stems(base_cells)
    renamed = 0
    for stem, names in sorted(register_stems(new_cells).items()):
        if stem not in base_stems or names[0] in base_cells:
            continue
        if len(names) != 1 or len(base_stems[stem]) != 1:
            sys.exit("register %s has kinds %s in the layout and %s after synthesis" % (stem, base_stems[stem], names))
        new_cells[base_stems[stem][0]] = new_cells.pop(names[0])
        print("register %s keeps the layout's name %s" % (names[0], base_stems[stem][0]))
        renamed += 1
    named_path = arguments.patch + ".new.json"
    json.dump(new_json, open(named_path, "w"))

    print("spares reused as logic: %d, left out: %d (%d free), registers renamed: %d"
          % (len([name for name in used if name in base_cells]), len(outside), len(free), renamed))
    sys.argv = [cone_patch.__file__, arguments.base, named_path, arguments.patch, "--liberty", *arguments.liberty]
    global START_PATH
    START_PATH = arguments.base
    cone_patch.Netlist = SupportNetlist
    return cone_patch.main()


if __name__ == "__main__":
    sys.exit(main())
