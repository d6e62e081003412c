#!/usr/bin/env python3
"""Block drop as the top feeds it plus the top's drop from its bumps, per rail, against the rail's limit."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ITEM = re.compile(r"(-?\d+(?:\.\d+)?) % \(at most [\d.]+\), (-?\d+(?:\.\d+)?) mV\b")


def limit(path):
    with open(path, "rb") as file:
        return tomllib.load(file)["limits"]["ir_drop_pct"]


def rails(path, fed_at_points, problems):
    """Drop per supply net as (percent, mV), from the ir check of a sign-off report."""
    try:
        report = json.loads(Path(path).read_text())
        check = report["checks"]["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"{path}: no ir check ({error!r})")
        return {}
    if check.get("status") not in ("pass", "fail"):
        problems.append(f"{path}: ir check status {check.get('status')!r}")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            problems.append(f"{path}: {name} unread: {item.get('text')!r}")
            continue
        found[name[5:]] = (float(match[1]), float(match[2]))
    if not found:
        problems.append(f"{path}: ir check gives no drop per rail")
    if fed_at_points:
        notes = " ".join(check.get("notes", []))
        for net in found:
            if not re.search(rf"\b{net} at the \d+ points of power.sources", notes):
                problems.append(f"{path}: {net} is not fed at power.sources points ({notes!r})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", nargs="?", default="build/signoff-feed/report.json")
    parser.add_argument("top", nargs="?", default="build/signoff-top/report.json")
    parser.add_argument("--doubled", help="the top's report at twice the bump pitch, which must read more drop")
    parser.add_argument("--flat", help="the report of the two levels in one analysis, fed at the bumps")
    parser.add_argument("--flat-doubled", help="the same at twice the bump pitch, which must read more drop")
    parser.add_argument("--block-limits", default="signoff/lsl.limits.toml")
    parser.add_argument("--top-limits", default="signoff/lsl_top.limits.toml")
    args = parser.parse_args()

    total = limit(args.block_limits)
    block_share = total - limit(args.top_limits)
    problems = []
    block = rails(args.block, True, problems)
    top = rails(args.top, True, problems)
    doubled = rails(args.doubled, True, problems) if args.doubled else {}
    flat = rails(args.flat, True, problems) if args.flat else {}
    flat_doubled = rails(args.flat_doubled, True, problems) if args.flat_doubled else {}

    print(f"{'rail':6} {'block %':>8} {'top %':>8} {'sum %':>8} {'sum mV':>8}  limit {total:g}% (block share {block_share:g}%)")
    failed = False
    for net in sorted(block.keys() | top.keys()):
        if net not in block or net not in top:
            problems.append(f"{net}: no figure in the {'block' if net not in block else 'top'} report")
            continue
        percent = block[net][0] + top[net][0]
        millivolts = block[net][1] + top[net][1]
        verdict = "pass" if percent <= total else "FAIL"
        if block[net][0] > block_share:
            verdict += f", block over its {block_share:g}%"
        failed |= verdict != "pass"
        print(f"{net:6} {block[net][0]:8.4f} {top[net][0]:8.4f} {percent:8.4f} {millivolts:8.1f}  {verdict}")

    # At twice the pitch the top must drop more on every rail, or the
    # block's M9 pins were taken as one node
    for net in sorted(doubled):
        if net in top:
            verdict = "larger" if doubled[net][0] > top[net][0] else "FAIL not larger"
            failed |= verdict != "larger"
            print(f"{net:6} top at twice the bump pitch {doubled[net][0]:.4f}% ({doubled[net][1]:.1f} mV) against {top[net][0]:.4f}%: {verdict}")
    if args.doubled and set(doubled) != set(top):
        problems.append(f"rails at twice the pitch {sorted(doubled)}, at the pitch {sorted(top)}")

    # Both levels in one analysis: within the rail's limit, and more drop at
    # twice the pitch
    for net in sorted(flat):
        verdict = "pass" if flat[net][0] <= total else "FAIL"
        if net in flat_doubled:
            verdict += f"; at twice the pitch {flat_doubled[net][0]:.4f}% " + ("larger" if flat_doubled[net][0] > flat[net][0] else "FAIL not larger")
        failed |= "FAIL" in verdict
        print(f"{net:6} both levels in one analysis {flat[net][0]:.4f}% ({flat[net][1]:.1f} mV): {verdict}")
    if args.flat_doubled and set(flat_doubled) != set(flat):
        problems.append(f"rails of the flat analysis at twice the pitch {sorted(flat_doubled)}, at the pitch {sorted(flat)}")

    for problem in problems:
        print(f"FAIL {problem}")
    if failed or problems:
        print("DROP SUM FAIL")
        sys.exit(1)
    print("DROP SUM PASS")


if __name__ == "__main__":
    main()
