#!/usr/bin/env bash
# Scan shift through every chain of a netlist of lsl
set -uo pipefail

netlist=${1:?usage: scan_shift.sh NETLIST}
own_dir=${OWN_DIR:-build/own}
cd "$(dirname "$0")/.."
mkdir -p "$own_dir"
[ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist $netlist"; exit 1; }
start=$(date +%s)

make --no-print-directory -s -f tools/own_checks.mk own-cell-models OWN_DIR="$own_dir" || exit 1

# Chains from the netlist
rm -f "$own_dir/scan_chains.svh"
python3 scripts/scan_shift.py "$netlist" --include "$own_dir/scan_chains.svh" \
    --models "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v "$own_dir"/cells/*.v tb/macros/*.v \
    | tee "$own_dir/scan_chains.log"
structure=${PIPESTATUS[0]}
[ -s "$own_dir/scan_chains.svh" ] || { echo "SCAN SHIFT FAIL: chains not traced"; exit 1; }

# Shift
timeout 900 make --no-print-directory -s -f tools/own_checks.mk own-scan-shift NETLIST="$netlist" OWN_DIR="$own_dir"
simulation=$?
grep -E '^ *(chain|[0-9]+ )' "$own_dir/scan_shift_sim.log"
grep -q '^SCAN SHIFT PASS' "$own_dir/scan_shift_sim.log" || simulation=1

echo "run time $(( $(date +%s) - start )) s"
if [ "$structure" -ne 0 ] || [ "$simulation" -ne 0 ]; then
    echo "SCAN SHIFT FAIL: structure $([ "$structure" -eq 0 ] && echo pass || echo fail), shift $([ "$simulation" -eq 0 ] && echo pass || echo fail)"
    exit 1
fi
echo "SCAN SHIFT PASS"
