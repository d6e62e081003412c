# Hand-off views of one routed revision at one corner, from its DEF and the parasitics of its sign-off

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28}

# One corner per session. With several corners loaded, a timing model takes
# the slow corner's clock-to-output for the fast one too, which hides hold
# misses at the top.
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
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
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# The SDC comes without set_driving_cell, because a model otherwise counts
# the clock port's driver into every arc. Its port delays count from the
# built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The corner's parasitics are those that the sign-off extracted from this
# DEF. The router's own extraction reads 10% more wire capacitance over the
# block but 5 to 12% less on the clock trunks and long nets, so its models
# were not the block that was signed off.
read_spef $::env(SPEF)

# Parasitics check. Only pins and ports that drive nothing may lack them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers.*Found 0 partially unannotated drivers} $annotation -> count]} {
    puts "FAIL $corner: the SPEF leaves drivers partly unannotated, or the report was not read"
    exit 1
}
set block [ord::get_db_block]
set loaded {}
foreach line [lrange [split $annotation \n] 1 $count] {
    set name [string trim $line]
    if {[regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
        set net [[[$block findInst $instance] findITerm $pin] getNet]
    } else {
        set net [[$block findBTerm $name] getNet]
    }
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loaded $name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loaded $name
        }
    }
}
if {[llength $loaded]} {
    puts "FAIL $corner: [llength [lsort -unique $loaded]] loaded drivers have no parasitics, such as [lindex $loaded 0]"
    exit 1
}

write_timing_model -library_name lsl_$corner $::env(OUT)/lsl_$corner.lib
puts "Timing model written for $corner"

# Drive delay into each input's own wire
# A driver outside takes the model's pin capacitance, the whole net, as a
# lumped load and is slower there than behind a resistive wire (scan_in[11]
# has 1.15 kohm before 21.5 of its 22.5 fF), which made hold optimistic. So
# we record the delay of the constraints' own driver into the real wire, and
# scripts/effective_load.py makes it the pin's smallest capacitance, which
# only early paths read.
set file [open $::env(DRIVER_SDC)]
set text [read $file]
close $file
if {![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+)} $text -> driver driver_pin]} {
    error "no set_driving_cell in $::env(DRIVER_SDC)"
}
set inputs [lmap port [all_inputs] { if {[get_name $port] in {clk reg_clk}} continue; set port }]

# Without derates, as in the driver's table
unset_timing_derate

proc port_arrival {port edge} {
    set path [lindex [find_timing_paths -${edge}_from $port -path_delay min] 0]
    if {$path eq ""} {
        return ""
    }
    set point [lindex [get_property $path points] 0]
    if {[get_full_name [get_property $point pin]] ne [get_full_name $port]} {
        error "the path from [get_name $port] does not start at the port"
    }
    get_property $point arrival
}

set ideal {}
foreach port $inputs {
    lappend ideal [port_arrival $port rise] [port_arrival $port fall]
}
set_driving_cell -lib_cell $driver -pin $driver_pin $inputs
set file [open $::env(DRIVE_TABLE) w]
puts $file "driver [get_property [get_lib_cells */$driver] filename] $driver $driver_pin"
set untimed 0
foreach port $inputs {rise fall} $ideal {
    set driven_rise [port_arrival $port rise]
    set driven_fall [port_arrival $port fall]
    if {"" in [list $rise $fall $driven_rise $driven_fall]} {
        incr untimed
        continue
    }
    puts $file "[get_name $port] [expr {$driven_rise - $rise}] [expr {$driven_fall - $fall}]"
}
close $file
puts "Drive delays of $driver written for [expr {[llength $inputs] - $untimed}] inputs, $untimed with no early path left as written"

# Abstract, with both clock ports marked as clocks for the top's tree
if {$corner eq "SS"} {
    foreach port {clk reg_clk} {
        [$block findBTerm $port] setSigType CLOCK
    }
    write_abstract_lef $::env(OUT)/lsl.lef
    puts "Abstract written"
}
