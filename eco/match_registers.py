"""Layout netlist with its registers named as synthesis of the patched RTL names them."""

import re
import sys

# Synthesis ends a register's name with the kind of flop, which carries
# the reset value (dim_enable$_SDFFE_PP0P_ in the base, $_SDFFE_PP1P_ after
# the change), and the checker pairs registers by name. Only a stem that
# matches one register of the new netlist under another suffix is renamed.
layout_path, synthesis_path, output_path = sys.argv[1:4]
register = re.compile(r"\\(\S+?)\$(_[A-Z0-9_]+_)\s")


def stems(text):
    names = {}
    for stem, suffix in register.findall(text):
        names.setdefault(stem, set()).add(suffix)
    return names


layout = open(layout_path).read()
new = stems(open(synthesis_path).read())
old = stems(layout)
renamed = 0
for stem, suffixes in sorted(old.items()):
    if stem not in new or suffixes == new[stem]:
        continue
    if len(suffixes) != 1 or len(new[stem]) != 1:
        sys.exit(f"FAIL register names: {stem} has suffixes {sorted(suffixes)} here and {sorted(new[stem])} after synthesis")
    before = f"\\{stem}${next(iter(suffixes))}"
    after = f"\\{stem}${next(iter(new[stem]))}"
    layout = layout.replace(before + " ", after + " ")
    print(f"renamed {before[1:]} to {after[1:]}")
    renamed += 1
open(output_path, "w").write(layout)
print(f"{renamed} registers renamed")
