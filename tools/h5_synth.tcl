# lsl synthesis at the slow corner
# gatesyn tools/synth.tcl OUT_DIR FEATHER_ROWS SOURCES..

lassign $argv out_dir feather_rows
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir

set_thread_count 4

# Libraries: three thresholds at SS, macros last. The leakier cells cost
# more area, which keeps SLVT near 5% of the cells.
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    lappend libs $lib_dir/$macro.lib
}
read_liberty -cache $out_dir/../liberty_cache {*}$libs

read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells the layout flow bars, scan flops (put in after the floorplan) and
# DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Registers stay as written, with their stored polarity, so that scan,
# the spare-cell ECO and equivalence see every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_memory_limit 8192
read_rtl -top lsl -parameter FEATHER_ROWS=$feather_rows {*}$sources
# The speed grade synthesizes against its own function-mode constraints
set sdc constraints/lsl_func.sdc
if {[info exists ::env(LSL_SYNTH_SDC)]} {
    set sdc $::env(LSL_SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

report_results
report_cell_usage
write_netlist $out_dir/lsl.v
write_register_record $out_dir/registers.tsv
