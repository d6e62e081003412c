# Hand-off views of one routed revision, from the DEF that its sign-off reads

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28}

proc read_layout {platform macros} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(DEF)
}

# Parasitics, with the rules and model of the flow's final extraction. The
# technology LEF gives no resistance, so a database read from a DEF has none
# and the extractor would guess it from the wire sizes, a third too high.
# The flow's layer values are set here instead, in the kit's units, because
# set_layer_rc takes SI units when no Liberty view is read. Reading a view
# for its units is no way out, since the extraction then gives 20% more
# capacitance.
if {$::env(STEP) eq "spef"} {
    set_cmd_units -resistance 1kohm -capacitance 1fF -distance 1um
    read_layout $platform $macros
    source $platform/setRC.tcl
    source [file dirname [info script]]/final_pre.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# The SDC comes without set_driving_cell, because a model otherwise counts
# the clock port's driver into every arc. Its port delays count from the
# built tree's mean arrival.
set ::clock_tree_built 1
read_layout $platform $macros
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name lsl_$corner $::env(OUT)/lsl_$corner.lib
puts "Timing model written for $corner"

if {$corner eq "SS"} {
    write_abstract_lef $::env(OUT)/lsl.lef
    puts "Abstract written"
}
