#!/usr/bin/env python3
"""Block drop fed at its strap ends plus the top's drop, per rail, against the rail's limit."""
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
    parser.add_argument("block", nargs="?", default="build/signoff-ends/report.json")
    parser.add_argument("top", nargs="?", default="build/signoff-top/report.json")
    parser.add_argument("--block-limits", default="signoff/lsl.limits.toml")
    parser.add_argument("--top-limits", default="signoff/lsl_top.limits.toml")
    args = parser.parse_args()

    total = limit(args.block_limits)
    block_share = total - limit(args.top_limits)
    problems = []
    block = rails(args.block, True, problems)
    top = rails(args.top, False, problems)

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

    for problem in problems:
        print(f"FAIL {problem}")
    if failed or problems:
        print("DROP SUM FAIL")
        sys.exit(1)
    print("DROP SUM PASS")


if __name__ == "__main__":
    main()
