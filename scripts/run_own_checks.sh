#!/usr/bin/env bash
# The project's own netlist checks: scan shift and four-state reset
set -uo pipefail

netlist=${1:?usage: run_own_checks.sh NETLIST}
own_dir=${OWN_DIR:-build/own}
cd "$(dirname "$0")/.."
mkdir -p "$own_dir"
status=0

for check in scan_shift reset_xcheck; do
    if scripts/$check.sh "$netlist" > "$own_dir/$check.log" 2>&1; then
        echo "PASS $check"
    else
        grep -E "FAIL|cut after|clocks |synchronizer|Error|error" "$own_dir/$check.log" | head -20
        echo "FAIL $check ($own_dir/$check.log)"
        status=1
    fi
done
exit $status
