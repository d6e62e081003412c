#!/usr/bin/env python3
"""Table of macro clock duty from the DUTY lines of a bench log."""
import re
import sys

PINS = {
    "lsl_sram": ["clk"],
    "lsl_rf": ["rclk", "wclk"],
}


def main():
    rows = []
    for line in open(sys.argv[1]):
        match = re.match(r"DUTY (\S+)\.u_duty (\d+) (\d+) (\d+)$", line.strip())
        if match:
            rows.append((match.group(1).split(".u_dut.", 1)[-1],) + tuple(int(v) for v in match.groups()[1:]))
    if len(rows) != 16:
        print(f"FAIL expected 16 memory wrappers, found {len(rows)}")
        sys.exit(1)
    register_files = {"u_labeler.u_uf_table", "u_resolver.u_remap"} | {f"u_stats.u_stats{k}" for k in range(4)}
    pin_cycles = 0
    selected = 0
    print(f"{'macro':40s} {'pin':5s} {'cycles':>9s} {'selected':>9s} {'share':>7s}")
    for path, cycles, first, second in sorted(rows):
        pins = [("rclk", first), ("wclk", second)] if any(path.endswith(name) for name in register_files) else [("clk", first)]
        for pin, count in pins:
            print(f"{path:40s} {pin:5s} {cycles:9d} {count:9d} {100.0 * count / cycles:6.2f}%")
            pin_cycles += cycles
            selected += count
    print(f"all {len(rows)} macros, pins selected in {100.0 * selected / pin_cycles:.2f}% of pin cycles")


if __name__ == "__main__":
    main()
