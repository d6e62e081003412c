#!/usr/bin/env bash
# Four-state reset check on a netlist of lsl
set -uo pipefail

netlist=${1:?usage: reset_xcheck.sh NETLIST}
own_dir=${OWN_DIR:-build/own}
cd "$(dirname "$0")/.."
mkdir -p "$own_dir"
[ -f "$netlist" ] || { echo "RESET XCHECK FAIL: no netlist $netlist"; exit 1; }
start=$(date +%s)

make --no-print-directory -s -f tools/own_checks.mk own-cell-models OWN_DIR="$own_dir" || exit 1
timeout 900 make --no-print-directory -s -f tools/own_checks.mk own-reset-xcheck NETLIST="$netlist" OWN_DIR="$own_dir"
simulation=$?
grep -E 'FAIL|PASS' "$own_dir/reset_xcheck_sim.log"
grep -q '^RESET XCHECK PASS' "$own_dir/reset_xcheck_sim.log" || simulation=1

echo "run time $(( $(date +%s) - start )) s"
if [ "$simulation" -ne 0 ]; then
    echo "RESET XCHECK FAIL"
    exit 1
fi
echo "RESET XCHECK PASS"
