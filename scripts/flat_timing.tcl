# Timing through u_lsl's pins at one corner, by the block's timing model or flat with its netlist and parasitics

set corner $::env(CORNER)
set view $::env(VIEW)
set mode $::env(MODE)
set out $::env(OUT)
if {$corner ni {SS TT FF} || $view ni {model flat} || $mode ni {func shift}} {
    error "CORNER, VIEW or MODE unknown: $corner $view $mode"
}
if {$view eq "model" && $mode ne "func"} {
    error "the models describe function mode only"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out/liberty

# Libraries of the corner
# The kit's clock gates time CLK to GCLK only when ENA or SE is high, which
# leaves the registers behind a gate with a held enable untimed. Run-time
# copies without that condition time them, as the sign-off does.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set file [open $lib_dir/$name]
    set text [read $file]
    close $file
    set file [open $out/liberty/$name w]
    puts -nonewline $file [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $file
    read_liberty $out/liberty/$name
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}
if {$view eq "model"} {
    read_liberty $::env(MODEL_LIB)
}

# Abstracts, which OpenROAD needs to link
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
if {$view eq "model"} {
    read_lef $::env(MODEL_LEF)
}

# Netlists
read_verilog $::env(TOP_NETLIST)
if {$view eq "flat"} {
    read_verilog $::env(BLOCK_NETLIST)
    link_design -hier lsl_top
} else {
    link_design lsl_top
}
set block [get_cells u_lsl]
if {[get_property $block is_hierarchical] != ($view eq "flat")} {
    error "u_lsl is not linked as the $view view"
}

# Parasitics
# TOP_SPEF=none is only for trials on a top that has no routing yet.
if {$::env(TOP_SPEF) eq "none"} {
    puts "note: the top's nets carry no parasitics"
} else {
    read_spef $::env(TOP_SPEF)
}
if {$view eq "flat"} {
    read_spef -path u_lsl $::env(BLOCK_SPEF)
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

# A net across u_lsl's edge is whole only where the top's parasitics meet the
# block's at the pin. A part left unjoined loses its wire delay, which would
# make flat timing the optimistic side.
set partial [expr {[regexp {Found (\d+) partially unannotated drivers} $annotation -> count] ? $count : 0}]
if {$partial && $::env(TOP_SPEF) ne "none"} {
    puts "FAIL $partial nets are only partly annotated"
    exit 1
}

# Constraints, against the built trees
# The port budgets count from the mean clock arrival at the registers, which
# flat includes the block's. So the model's session writes the constraints
# out with its reference pins, and the flat session of function mode reads
# that copy, to time the ports as the top's sign-off does. Shift has no
# model view and reads the top's own constraints.
set ::clock_tree_built 1
if {$view eq "flat" && $mode eq "func"} {
    read_sdc $out/model_func_$corner.sdc
} else {
    read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
if {$view eq "model"} {
    write_sdc $out/model_func_$corner.sdc
}

# Worst setup and hold slack of the paths through each of the block's pins.
# A pin's paths can fall into several path groups (a reset's recovery checks
# are in 'asynchronous', a bounded path in 'path delay'), and the timer lists
# the groups in its own order, so the paths are sorted by slack first.
proc worst {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "-"
    }
    format %.2f [get_property [lindex $paths 0] slack]
}

set table [dict create]
foreach pin [get_pins u_lsl/*] {
    set name [string range [get_full_name $pin] [string length u_lsl/] end]
    if {$name in {clk reg_clk}} {
        continue
    }
    dict set table $name [list [get_property $pin direction] [worst $pin max] [worst $pin min]]
}
set file [open $out/${view}_${mode}_$corner.tsv w]
dict for {name row} $table {
    puts $file [join [list $name {*}$row] \t]
}
close $file
puts "[dict size $table] pins of u_lsl timed, in $out/${view}_${mode}_$corner.tsv"

if {$view eq "model"} {
    exit 0
}

# Shift: no negative slack through the test, reset and scan pins
# test_mode is held by case analysis, and the hold of the reset pins is cut
# by the top's shift constraints, so those have no path to judge.
set failed 0
if {$mode eq "shift"} {
    set rows {}
    dict for {name row} $table {
        if {![regexp {^(scan_en|test_mode|rst_n|reg_rst_n|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
            continue
        }
        foreach check {setup hold} slack [lrange $row 1 2] {
            if {$slack eq "-"} {
                if {$name eq "test_mode" || ($check eq "hold" && $name in {rst_n reg_rst_n})} {
                    puts "note: no $check path through u_lsl/$name"
                } else {
                    puts "FAIL no $check path through u_lsl/$name"
                    set failed 1
                }
                continue
            }
            lappend rows [list $name $check $slack]
        }
    }
    if {![llength $rows]} {
        puts "FAIL no path through u_lsl's test, reset and scan pins was timed"
        set failed 1
    }
    set rows [lsort -real -index 2 $rows]
    puts "Worst shift-mode slack through u_lsl's test, reset and scan pins at $corner (ps)"
    foreach row [lrange $rows 0 9] {
        puts [format "  %-14s %-6s %9.2f" {*}$row]
    }
    set negative [llength [lmap row $rows { if {[lindex $row 2] < 0} { set row } else continue }]]
    if {$negative} {
        set failed 1
    }
    puts "$corner shift: [llength $rows] slacks on [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]] pins, $negative negative"
    puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
    exit $failed
}

# Function: the model may be no more than 5 ps more optimistic than flat
set margin 5.0
set checks [dict get {SS {setup} TT {setup hold} FF {hold}} $corner]
set model [dict create]
set file [open $out/model_func_$corner.tsv]
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    dict set model [lindex $fields 0] [lrange $fields 1 end]
}
close $file
if {[lsort [dict keys $model]] ne [lsort [dict keys $table]]} {
    puts "FAIL the model and the netlist differ in u_lsl's pins"
    set failed 1
}

set rows {}
set untimed 0
dict for {name row} $table {
    if {![dict exists $model $name]} {
        continue
    }
    foreach check {setup hold} index {1 2} {
        if {$check ni $checks} {
            continue
        }
        set flat [lindex $row $index]
        set modeled [lindex [dict get $model $name] $index]
        if {$flat eq "-" && $modeled eq "-"} {
            incr untimed
        } elseif {$flat eq "-" || $modeled eq "-"} {
            puts "FAIL $check through u_lsl/$name is timed in one view only (model $modeled, flat $flat)"
            set failed 1
        } else {
            lappend rows [list $name $check $modeled $flat [expr {$modeled - $flat}]]
        }
    }
}
if {![llength $rows]} {
    puts "FAIL no path through u_lsl's pins was timed"
    set failed 1
}
set rows [lsort -real -decreasing -index 4 $rows]
set over [llength [lmap row $rows { if {[lindex $row 4] > $margin} { set row } else continue }]]
if {$over} {
    set failed 1
}
puts "Most optimistic model slacks against flat at $corner (ps)"
puts [format "  %-20s %-6s %9s %9s %9s" pin check model flat model-flat]
foreach row [lrange $rows 0 9] {
    puts [format "  %-20s %-6s %9.2f %9.2f %9.2f" {*}$row]
}
puts "$corner [join $checks " and "]: [llength $rows] slacks compared, $untimed with no path in either view, $over more optimistic than flat by over $margin ps"
puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit $failed
