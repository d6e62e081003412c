# Hand-off views of one routed revision

set_thread_count $::env(THREADS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Parasitics of a revision that has no SPEF. These are the rules and the
# model that the base flow's final report extracts with.
if {$::env(STEP) eq "spef"} {
    read_db $::env(DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(SPEF)
    puts "SPEF written"
    exit
}

# One corner per session. With several corners loaded, a timing model takes
# the slow corner's clock-to-output for the fast one too, which hides hold
# misses at the top.
set corner $::env(STEP)
if {$corner ni {SS TT FF}} {
    error "unknown step $corner"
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

# The SDC comes without set_driving_cell, because a model otherwise counts
# the clock port's driver into every arc. Its port delays count from the
# built tree's mean arrival.
set ::clock_tree_built 1
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name lsl_$corner $::env(OUT)/lsl_$corner.lib
puts "Timing model written for $corner"

if {$corner eq "SS"} {
    write_abstract_lef $::env(OUT)/lsl.lef
    puts "Abstract written"
}
