#!/usr/bin/env bash
# The project's own checks of a netlist, and the macro freeze of a changed layout
set -uo pipefail

netlist=${1:?usage: run_own_checks.sh NETLIST}
own_dir=${OWN_DIR:-build/own}
cd "$(dirname "$0")/.."
mkdir -p "$own_dir"
status=0

# RESET_ID and RESET_CONTROL, when set, pass a configuration's own reset
# values to the four-state check, which otherwise expects the base's.
for check in scan_shift reset_xcheck; do
    if scripts/$check.sh "$netlist" > "$own_dir/$check.log" 2>&1; then
        echo "PASS $check"
        if [ $check = scan_shift ]; then
            sed -n '/^chain length inv/,/^scan flops/p' "$own_dir/$check.log"
        else
            grep '^expected ID' "$own_dir/$check.log"
        fi
    else
        grep -E "FAIL|cut after|clocks |synchronizer|Error|error" "$own_dir/$check.log" | head -20
        echo "FAIL $check ($own_dir/$check.log)"
        status=1
    fi
done

# Macro freeze, only for a layout changed from a frozen base
if [ -n "${FREEZE_BASE:-}${FREEZE_DEF:-}" ]; then
    if [ -z "${FREEZE_BASE:-}" ] || [ -z "${FREEZE_DEF:-}" ]; then
        echo "FAIL macro_freeze: FREEZE_BASE and FREEZE_DEF must both be given"
        status=1
    elif python3 scripts/check_macro_freeze.py "$FREEZE_BASE" "$FREEZE_DEF" > "$own_dir/macro_freeze.log" 2>&1; then
        echo "PASS macro_freeze"
    else
        head -20 "$own_dir/macro_freeze.log"
        echo "FAIL macro_freeze ($own_dir/macro_freeze.log)"
        status=1
    fi
fi
exit $status
