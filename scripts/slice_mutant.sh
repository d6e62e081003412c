#!/usr/bin/env bash
# The shell's assertion slice_empty_after_reset against the sign-off's
# surviving mutant of the trial top (the input slice's main_valid loses its
# reset). The sign-off's mutant runs simulate a copy of the RTL written back
# without assertions, and no pin of the top shows the mutant, so it survives
# there. This builds the top's bench on a copy of the RTL with the mutant
# (tests/faults/slice_main_valid_lost_reset.patch) and runs its resets case,
# which must fail at that assertion, and the same case on the RTL as it is,
# which must pass.
#
# Usage: scripts/slice_mutant.sh [work folder]
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/slice-mutant}
period_ns=0.941176
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "FAIL slice mutant: $*"
    exit 1
}

command -v verilator >/dev/null || fail "verilator is missing"
[ -f "$models" ] || fail "no cell models at $models"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("designs/lsl_top.json"))["files"]))') \
    || fail "cannot read designs/lsl_top.json"
read -r -a bench < <(python3 -c 'import json; print(" ".join(json.load(open("designs/lsl_top.json"))["bench"]["files"]))') \
    || fail "cannot read the bench files"
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || fail "empty file lists"

# Build the bench on a tree of sources; run from the project's root, where
# the bench reads its case files
build() {
    local name=$1 src=$2
    local files=()
    for file in "${rtl[@]}"; do
        files+=("$src/$file")
    done
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
        --top-module lsl_top_tb -Mdir "$work/$name/obj" -j 4 -I"$src/rtl" -Itb/macros \
        "${files[@]}" -v "$models" "${bench[@]}" > "$work/$name/build.log" 2>&1 \
        || { tail -20 "$work/$name/build.log"; fail "the $name bench does not build"; }
}

run() {
    local name=$1
    "$work/$name/obj/Vlsl_top_tb" +test=resets +period_ns=$period_ns > "$work/$name/resets.log" 2>&1
    echo $?
}

# The mutant: a copy of the RTL with the patch applied
mkdir -p "$work/mutant/src" "$work/as_is" || fail "cannot make the work folders"
for file in "${rtl[@]}"; do
    mkdir -p "$work/mutant/src/$(dirname "$file")"
    cp "$file" "$work/mutant/src/$file" || fail "cannot copy $file"
done
patch -s -p1 -d "$work/mutant/src" --fuzz=0 < tests/faults/slice_main_valid_lost_reset.patch \
    || fail "the mutant patch does not apply"
grep -q "lsl_top_slice_lost_reset" "$work/mutant/src/rtl/lsl_top.v" || fail "the patch did not place the mutant"

build mutant "$work/mutant/src"
build as_is .

status=$(run as_is)
grep -qx "BENCH PASS" "$work/as_is/resets.log" && [ "$status" -eq 0 ] \
    || { tail -5 "$work/as_is/resets.log"; fail "the resets case does not pass on the RTL as it is (exit $status)"; }
echo "resets case on the RTL as it is: BENCH PASS"

status=$(run mutant)
line=$(grep -m1 "Assertion failed" "$work/mutant/resets.log")
if [ "$status" -eq 0 ] || ! echo "$line" | grep -q "slice_empty_after_reset"; then
    tail -5 "$work/mutant/resets.log"
    fail "the resets case on the mutant did not stop at slice_empty_after_reset (exit $status)"
fi
echo "resets case on the mutant: ${line#%Error: }"
echo "PASS slice mutant caught by slice_empty_after_reset"
