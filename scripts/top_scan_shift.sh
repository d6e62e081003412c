#!/usr/bin/env bash
# Scan shift through the 18 chains of a netlist of lsl_top with the block's netlist under u_lsl
set -uo pipefail

netlist=${1:?usage: top_scan_shift.sh TOP_NETLIST BLOCK_NETLIST}
block=${2:?usage: top_scan_shift.sh TOP_NETLIST BLOCK_NETLIST}
own_dir=${OWN_DIR:-build/top-own}
cd "$(dirname "$0")/.."
mkdir -p "$own_dir"
for file in "$netlist" "$block"; do
    [ -f "$file" ] || { echo "TOP SCAN SHIFT FAIL: no netlist $file"; exit 1; }
done
start=$(date +%s)

make --no-print-directory -s -f tools/own_checks.mk own-cell-models OWN_DIR="$own_dir" || exit 1

# Chains through both levels
rm -f "$own_dir/top_scan_chains.svh"
python3 scripts/top_scan_shift.py "$netlist" "$block" --include "$own_dir/top_scan_chains.svh" \
    --models "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v "$own_dir"/cells/*.v tb/macros/*.v \
    | tee "$own_dir/top_scan_chains.log"
structure=${PIPESTATUS[0]}
[ -s "$own_dir/top_scan_chains.svh" ] || { echo "TOP SCAN SHIFT FAIL: chains not traced"; exit 1; }

# Shift
rm -f "$own_dir/top_scan_shift_sim.log"
timeout 900 make --no-print-directory -s -f tools/top_checks.mk own-top-scan-shift \
    NETLIST="$netlist" BLOCK_NETLIST="$block" OWN_DIR="$own_dir"
simulation=$?
grep -E '^ *(chain|[0-9]+ )|error' "$own_dir/top_scan_shift_sim.log"
grep -q '^SCAN SHIFT PASS' "$own_dir/top_scan_shift_sim.log" || simulation=1

echo "run time $(( $(date +%s) - start )) s"
if [ "$structure" -ne 0 ] || [ "$simulation" -ne 0 ]; then
    echo "TOP SCAN SHIFT FAIL: structure $([ "$structure" -eq 0 ] && echo pass || echo fail), shift $([ "$simulation" -eq 0 ] && echo pass || echo fail)"
    exit 1
fi
echo "TOP SCAN SHIFT PASS"
