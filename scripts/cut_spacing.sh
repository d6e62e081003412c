#!/usr/bin/env bash
# The project's cut spacing deck on a GDS, over the whole die; lists each
# broken rule and fails on any, or on a deck that did not measure every layer
set -uo pipefail
cd "$(dirname "$0")/.."

gds=${1:-build/top/final/lsl_top.gds}
top=${2:-lsl_top}
out=${OUT:-build/top/cut_spacing}
mkdir -p "$out"
out=$(cd "$out" && pwd)
[ -s "$gds" ] || { echo "FAIL cut spacing: $gds is missing"; exit 1; }
rm -f "$out/cut.lyrdb"
klayout -b -r rules/cut_spacing.drc -rd input="$(realpath "$gds")" -rd top_cell="$top" -rd report="$out/cut.lyrdb" > "$out/cut.log" 2>&1 \
    || { tail -5 "$out/cut.log"; echo "FAIL cut spacing: the deck did not run"; exit 1; }
[ -s "$out/cut.lyrdb" ] || { echo "FAIL cut spacing: no report"; exit 1; }
measured=$(grep -cE '^V[2-9]: [0-9]+ cuts, [0-9]+ pairs under the limit, [0-9]+ overlapping$' "$out/cut.log")
[ "$measured" -eq 8 ] || { echo "FAIL cut spacing: the deck measured $measured of the 8 cut layers V2 to V9"; exit 1; }
broken=$(grep -o "<category>'[^<]*'" "$out/cut.lyrdb" | sed "s/<category>'//; s/'$//" | sort | uniq -c)
if [ -n "$broken" ]; then
    echo "FAIL cut spacing:"
    echo "$broken"
    grep -o "<value>[^<]*</value>" "$out/cut.lyrdb" | sed 's/<value>//; s/<\/value>//' | head -10
    exit 1
fi
echo "PASS cut spacing: V2 to V9 over the whole die ($(grep -E '^V[2-9]:' "$out/cut.log" | awk '{ sum += $2 } END { print sum }') cuts)"
