#!/usr/bin/env bash
# Flat timing of the trial top against its timing by the block's models, one session per corner and view
set -uo pipefail
cd "$(dirname "$0")/.."

timer=${TIMER:-openroad}
out=${OUT:-build/flat_timing}
top_netlist=${TOP_NETLIST:-build/top/final/lsl_top.v}
top_spef_dir=${TOP_SPEF_DIR:-build/signoff-top/parasitics}
block_netlist=${BLOCK_NETLIST:-build/flow/final/lsl.v}
block_spef_dir=${BLOCK_SPEF_DIR:-build/signoff-full/parasitics}
model_dir=${MODEL_DIR:-build/handoff/base}
mkdir -p "$out"
status=0

# TOP_SPEF_DIR=none leaves the top's nets without parasitics, for trials only
run() {
    local corner=$1 view=$2 mode=$3 top_spef=none
    [ "$top_spef_dir" != none ] && top_spef=$top_spef_dir/$corner.spef
    rm -f "$out/${view}_${mode}_$corner".*
    CORNER=$corner VIEW=$view MODE=$mode OUT=$out SDC=constraints/lsl_top_$mode.sdc \
        TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
        BLOCK_NETLIST=$block_netlist BLOCK_SPEF=$block_spef_dir/$corner.spef MODEL_LIB=$model_dir/lsl_$corner.lib MODEL_LEF=$model_dir/lsl.lef \
        $timer -exit -no_splash scripts/flat_timing.tcl > "$out/${view}_${mode}_$corner.log" 2>&1
    local result=$?
    echo "== $view $mode $corner"
    grep -E "^(FAIL|note:|Most |Worst |  |SS |TT |FF |FLAT TIMING|Error)" "$out/${view}_${mode}_$corner.log"
    if [ $result -ne 0 ]; then
        echo "FAIL $view $mode $corner ($out/${view}_${mode}_$corner.log)"
        status=1
    fi
}

for corner in SS TT FF; do
    run $corner model func
    run $corner flat func
done
for corner in SS FF; do
    run $corner flat shift
done

if [ $status -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi
exit $status
