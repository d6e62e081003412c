#!/usr/bin/env bash
# The project's Pad rules on a trial top's GDS; lists each broken rule and fails on any
set -uo pipefail
cd "$(dirname "$0")/.."

gds=${1:-build/top/final/lsl_top.gds}
out=${OUT:-build/top/pad_rules}
mkdir -p "$out"
out=$(cd "$out" && pwd)
[ -s "$gds" ] || { echo "FAIL Pad rules: $gds is missing"; exit 1; }
klayout -b -r rules/pad.drc -rd input="$(realpath "$gds")" -rd top_cell=lsl_top -rd report="$out/pad.lyrdb" > "$out/pad.log" 2>&1 \
    || { tail -5 "$out/pad.log"; echo "FAIL Pad rules: the deck did not run"; exit 1; }
[ -s "$out/pad.lyrdb" ] || { echo "FAIL Pad rules: no report"; exit 1; }
broken=$(grep -o "<category>'[^<]*'" "$out/pad.lyrdb" | sed "s/<category>'//; s/'$//" | sort | uniq -c)
if [ -n "$broken" ]; then
    echo "FAIL Pad rules:"
    echo "$broken"
    exit 1
fi
echo "PASS Pad rules: width, spacing and density"
