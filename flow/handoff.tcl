# Hand-off views of the routed block, one corner per session
#
# Environment: DB (routed database), SPEF, SDC (the function constraints
# without set_driving_cell), CORNER (SS, TT or FF), OUT (folder), LEF_TOO
# (1 in one session only). With several corners loaded, a timing model takes
# the slow corner's clock-to-output for the fast one too, which hides hold
# misses at the top, so each corner is written in a session of its own.
# The SDC leaves out set_driving_cell, because a model otherwise counts the
# clock port's driver into every arc.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
if {[lsearch {SS TT FF} $corner] < 0} {
    error "unknown corner $corner"
}
# The platform's views: sequential cells of 220123, buffers of 220122, the
# rest of 211120
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
# The macros have only one view, used at every corner
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

file mkdir $::env(OUT)
write_timing_model -library_name lsl_$corner $::env(OUT)/lsl_$corner.lib
puts "Timing model written for $corner"

if {[info exists ::env(LEF_TOO)] && $::env(LEF_TOO) eq "1"} {
    write_abstract_lef $::env(OUT)/lsl.lef
    puts "Abstract written"
}
