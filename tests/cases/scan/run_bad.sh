#!/usr/bin/env bash
# The scan and reset checks on netlists with one known fault each; every fault must be caught
set -uo pipefail

netlist=${1:?usage: run_bad.sh NETLIST}
cd "$(dirname "$0")/../../.."
bad_dir=${OWN_DIR:-build/own}/bad
models=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v "${OWN_DIR:-build/own}"/cells/*.v tb/macros/*.v)
status=0

# Fault, check, and the log line that shows it caught
while read -r fault check caught; do
    mkdir -p "$bad_dir/$fault"
    python3 tests/cases/scan/bad_netlist.py "$netlist" "$bad_dir/$fault/lsl.v" "$fault" --models "${models[@]}" || { status=1; continue; }
    OWN_DIR="$bad_dir/$fault" scripts/$check.sh "$bad_dir/$fault/lsl.v" > "$bad_dir/$fault/$check.log" 2>&1
    result=$?
    if [ $result -ne 0 ] && grep -sqE "$caught" "$bad_dir/$fault"/*.log; then
        echo "caught $fault by $check"
    else
        echo "MISSED $fault by $check"
        status=1
    fi
done <<'CASES'
cut scan_shift ^ +7 +[0-9]+ +clk FAIL
enable scan_shift ^ +3 +[0-9]+ +clk FAIL
clock scan_shift ^ +2 .*clocks clk x[0-9]+, reg_clk x1
reset_tie reset_xcheck FAIL (s_axis_tready|m_axis_tvalid|vo_valid)
hold reset_xcheck FAIL vo_valid = x
CASES
exit $status
