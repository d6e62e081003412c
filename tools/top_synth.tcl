# lsl_top synthesis at the slow corner, u_lsl as a hard macro
# gatesyn tools/top_synth.tcl OUT_DIR BLOCK_LIB BLOCK_LEF SDC SOURCES..

lassign $argv out_dir block_lib block_lef sdc
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir

set_thread_count 8

# Libraries: three thresholds at SS, the block's model last, as a macro
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
read_liberty -cache $out_dir/../liberty_cache {*}$libs
read_liberty $block_lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $block_lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The block's cell rules: cells the layout flow bars, scan flops (put in
# after the floorplan) and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Registers stay as written, with their stored polarity, so that every
# shell stage becomes a scan flop and equivalence sees every flop of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top lsl_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

report_results
report_cell_usage
write_netlist $out_dir/lsl_top.v
write_register_record $out_dir/registers.tsv
