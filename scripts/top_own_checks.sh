#!/usr/bin/env bash
# The project's own netlist checks of the trial top, with the block's netlist under u_lsl
set -uo pipefail

netlist=${1:?usage: top_own_checks.sh TOP_NETLIST BLOCK_NETLIST}
block=${2:?usage: top_own_checks.sh TOP_NETLIST BLOCK_NETLIST}
own_dir=${OWN_DIR:-build/top-own}
cd "$(dirname "$0")/.."
mkdir -p "$own_dir"
status=0

for check in top_scan_shift top_reset_xcheck; do
    if OWN_DIR="$own_dir" scripts/$check.sh "$netlist" "$block" > "$own_dir/$check.log" 2>&1; then
        echo "PASS $check"
        if [ $check = top_scan_shift ]; then
            sed -n '/^chain length inv/,/^scan flops/p' "$own_dir/$check.log"
        else
            grep -E 'fall|^held' "$own_dir/$check.log"
        fi
    else
        grep -E "FAIL|cut after|clocks |synchronizer|on a chain of|Error|error" "$own_dir/$check.log" | grep -v ' ns FAIL ' | head -20
        echo "FAIL $check ($own_dir/$check.log)"
        status=1
    fi
done
exit $status
