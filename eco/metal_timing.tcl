# Setup at SS or hold at FF of a routed layout in one mode

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(METAL_CORNER)

foreach vt {RVT LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty $file
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

set ::clock_tree_built 1
read_db $::env(METAL_DB)
read_sdc $::env(METAL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing

set check [expr {$corner eq "SS" ? "max" : "min"}]
puts "corner $corner mode $::env(METAL_MODE)"
# Internal times are in seconds
puts "worst slack [format %.1f [expr {[sta::worst_slack_cmd $check] * 1e12}]] ps"
report_checks -path_delay $check -digits 1

# Paths through the revision's new gates
set gates [get_cells -quiet $::env(METAL_GATES)]
puts "new gates [llength $gates]"
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == output"] {
    set paths [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
    foreach path $paths {
        puts "through [get_full_name $pin] slack [format %.1f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]]"
    }
}

# The registers that the new gates feed, in either layout
foreach endpoint $::env(METAL_ENDPOINTS) {
    set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
    set paths [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
    foreach path $paths {
        puts "endpoint $endpoint slack [format %.1f [get_property $path slack]] ps"
    }
}
