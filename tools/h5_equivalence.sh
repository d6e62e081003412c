#!/usr/bin/env bash
# Finding H5: the surviving flatten_wmask[12] mutant against the RTL, with
# the union-find table's model as logic in both designs
set -euo pipefail
cd "$(dirname "$0")/.."
h5=build/h5
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The table's wrapper with the bench's memory model inside it, renamed so
# that synthesis keeps it as logic
for variant in orig mut; do
    dir=$h5/${variant}_model
    rm -rf $dir; mkdir -p $dir; cp -r rtl $dir/rtl
    if [ $variant = mut ]; then
        (cd $dir && patch -s -p1 < "$OLDPWD/tests/faults/h5_flatten_wmask.patch")
    fi
    sed -e 's/^module lsl_rf_128x64 /module lsl_rf_128x64_model /' \
        -e 's/^    fakeregfile_128x64 u_macro/    fakeregfile_128x64_model u_macro/' rtl/lsl_rf_128x64.v > $dir/rtl/lsl_rf_128x64_model.v
    sed -e 's/^module fakeregfile_128x64 /module fakeregfile_128x64_model /' tb/macros/fakeregfile_128x64.v >> $dir/rtl/lsl_rf_128x64_model.v
    sed -i 's/^    lsl_rf_128x64 #($/    lsl_rf_128x64_model #(/' $dir/rtl/lsl_labeler.v
    grep -q "lsl_rf_128x64_model #(" $dir/rtl/lsl_labeler.v
done
sources() { echo $(for f in $files; do echo $h5/$1_model/$f; done) $h5/$1_model/rtl/lsl_rf_128x64_model.v; }

# Reference of the RTL, and synthesis of the mutant
mkdir -p $h5/ref
gatesyn ref --top lsl -G FEATHER_ROWS=5 -o $h5/ref/ref.v --lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(for m in fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28; do echo --lib $lib/$m.lib; done) \
    --findings $h5/ref/ref.findings $(sources orig) > $h5/ref/ref.log 2>&1
gatesyn tools/h5_synth.tcl $h5/synth 5 $(sources mut) > $h5/synth.log 2>&1

# The checker refuses links and inputs in its own folder
run=$(realpath build)/h5/equivalence
rm -rf $run; mkdir -p $run/in
cp $h5/ref/ref.v $h5/ref/ref.v.boxes $run/in/
cp $h5/synth/lsl.v $run/in/netlist.v
cp -r $h5/synth/stages $run/in/stages
sed -e "s|@LIB_DIR@|$lib|g" -e "s/^budget_wall_s: .*/budget_wall_s: ${BUDGET_S:-2700}/" tools/eqcheck.yaml > $run/job.yaml
cd $run
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict|diagnosis" eqcheck.log | cut -c1-600 || tail -20 eqcheck.log
echo "eqcheck exit $status (0 equal, 1 unequal, 2 no answer), $SECONDS s"
exit $status
