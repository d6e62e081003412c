# Setup and hold of a routed database at one corner, from extracted parasitics

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(ECO_CORNER)
set corner_tag [expr {$corner eq "slow" ? "SS" : "FF"}]

foreach vt {RVT LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner_tag}_nldm_2*.lib*] {
        read_liberty $file
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

# The constraints propagate the clocks only once the tree is built
set ::clock_tree_built 1
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing

puts "corner $corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Paths through the patch cells
set patch [get_cells -quiet {eco_* *border* u_labeler.s*_cell*}]
if {[llength $patch]} {
    report_checks -through [get_pins -of_objects $patch -filter "direction == output"] -path_delay max -group_path_count 3 -digits 1
    report_checks -through [get_pins -of_objects $patch -filter "direction == output"] -path_delay min -group_path_count 3 -digits 1
}
