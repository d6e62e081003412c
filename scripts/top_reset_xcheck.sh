#!/usr/bin/env bash
# Four-state reset check on a netlist of lsl_top with the block's netlist under u_lsl
set -uo pipefail

netlist=${1:?usage: top_reset_xcheck.sh TOP_NETLIST BLOCK_NETLIST}
block=${2:?usage: top_reset_xcheck.sh TOP_NETLIST BLOCK_NETLIST}
own_dir=${OWN_DIR:-build/top-own}
cd "$(dirname "$0")/.."
mkdir -p "$own_dir"
for file in "$netlist" "$block"; do
    [ -f "$file" ] || { echo "TOP RESET XCHECK FAIL: no netlist $file"; exit 1; }
done
start=$(date +%s)

# Expected reset values of ID and CONTROL, in hex. Unset means the base's
# values, and a value that is set but not a 32-bit hex number fails.
expected_id=${RESET_ID-4C534C01}
expected_control=${RESET_CONTROL-0}
for pair in "RESET_ID:$expected_id" "RESET_CONTROL:$expected_control"; do
    if ! [[ ${pair#*:} =~ ^(0[xX])?[0-9A-Fa-f]{1,8}$ ]]; then
        echo "TOP RESET XCHECK FAIL: ${pair%%:*} '${pair#*:}' is not a 32-bit hex value"
        exit 1
    fi
done
expected_id=$(printf '%08x' $((16#${expected_id#0[xX]})))
expected_control=$(printf '%08x' $((16#${expected_control#0[xX]})))

make --no-print-directory -s -f tools/own_checks.mk own-cell-models OWN_DIR="$own_dir" || exit 1
rm -f "$own_dir/top_reset_xcheck_sim.log"
timeout 900 make --no-print-directory -s -f tools/top_checks.mk own-top-reset-xcheck \
    NETLIST="$netlist" BLOCK_NETLIST="$block" OWN_DIR="$own_dir" \
    RESET_PLUSARGS="+reset_id=$expected_id +reset_control=$expected_control"
simulation=$?
grep -E 'FAIL|PASS|error|^expected|fall|^held' "$own_dir/top_reset_xcheck_sim.log"
grep -q '^RESET XCHECK PASS' "$own_dir/top_reset_xcheck_sim.log" || simulation=1

# The simulation must have compared with exactly these values
if ! grep -q "^expected ID $expected_id CONTROL $expected_control\$" "$own_dir/top_reset_xcheck_sim.log"; then
    echo "the simulation did not report ID $expected_id and CONTROL $expected_control as its expected values"
    simulation=1
fi

echo "run time $(( $(date +%s) - start )) s"
if [ "$simulation" -ne 0 ]; then
    echo "TOP RESET XCHECK FAIL"
    exit 1
fi
echo "TOP RESET XCHECK PASS"
