# Early views of the placed block, for the trial top's early sign-off in CI

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)

# One corner per session, as for the hand-off views
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(DB)
read_sdc $::env(SDC)

# No tree and no routing yet: ideal clocks and wires estimated from placement
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name lsl_$corner $::env(OUT)/lsl_$corner.lib
puts "Early timing model written for $corner"

# The chip's tree builder must see both clocks as clock pins
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    foreach name {clk reg_clk} {
        [$block findBTerm $name] setSigType CLOCK
    }
    write_abstract_lef $::env(OUT)/lsl.lef
    puts "Early abstract written"
}
