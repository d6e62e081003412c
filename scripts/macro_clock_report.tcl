# Clock of each macro pin against the flops of its own wrapper, at one
# corner: the pin's arrival and slew, the slew at its gate's clock input,
# and the earliest, mean and latest arrival at the wrapper's flops. Then the
# worst setup path from the union-find read (the labeler decision) and the
# worst hold at the macro inputs. DB, CORNER (SS, TT or FF) and SDC are
# given in the environment, and SPEF for a routed layout; without it the
# wires are estimated from the placement as in the flow.
#
# The report fails where a slew at TT is over the specification's 60 ps
# (the sign-off's clock slew item counts register clock pins only), where a
# pin is clocked more than 15 ps from its wrapper's mean, or where a macro
# input misses hold.

set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
        # the flow's release of each library is the oldest one
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        if {[llength $found] == 0} {
            error "no $group $vt library at $corner"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set pins 0
set faults 0
set slew_limit 60.0
set offset_limit 15.0
puts [format "%-36s %-5s %8s %7s %7s %8s %8s %8s %8s" macro pin arrival slew gate flop_min flop_mean flop_max pin-mean]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set wrapper [string range $name 0 [string last . $name]]
    set arrivals {}
    foreach flop [$block getInsts] {
        set master [$flop getMaster]
        if {[string first $wrapper [$flop getName]] != 0 || [$master isBlock] || ![$master isSequential]
            || [string match ICG* [$master getName]]} {
            continue
        }
        foreach iterm [$flop getITerms] {
            if {[$iterm isClocked]} {
                lappend arrivals [get_property [get_pins [$flop getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "no flops found in wrapper $wrapper"
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk rclk wclk}} {
            continue
        }
        set pin [get_pins $name/$pin_name]
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max]

        # slew at the clock input of the gate that drives the pin, if any
        set gate_slew 0.0
        foreach driver [[$iterm getNet] getITerms] {
            set driver_inst [$driver getInst]
            if {[$driver isOutputSignal] && [string match ICG* [[$driver_inst getMaster] getName]]} {
                set gate_slew [get_property [get_pins [$driver_inst getName]/CLK] slew_max]
            }
        }
        set offset [expr {$arrival - $mean}]
        puts [format "%-36s %-5s %8.1f %7.1f %7.1f %8.1f %8.1f %8.1f %8.1f" $name $pin_name $arrival $slew $gate_slew \
            [lindex $arrivals 0] $mean [lindex $arrivals end] $offset]
        if {$corner eq "TT" && max($slew, $gate_slew) > $slew_limit} {
            puts "FAIL $name/$pin_name: clock slew over $slew_limit ps"
            incr faults
        }
        if {abs($offset) > $offset_limit} {
            puts "FAIL $name/$pin_name: clocked [format %.1f $offset] ps from its wrapper's mean"
            incr faults
        }
        incr pins
    }
}
puts "macro clock pins reported at $corner: $pins"
if {$pins != 22} {
    error "expected 22 macro clock pins"
}

# Labeler decision, from the union-find read, and hold at the macro inputs
set decision [find_timing_paths -path_delay max -from [get_pins u_labeler.u_uf_table.u_macro/rclk] -group_path_count 1]
if {[llength $decision] != 1} {
    error "no path from the union-find read"
}
set path [lindex $decision 0]
puts [format "labeler decision setup slack %.1f ps at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
set macro_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"
                && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend macro_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
set hold [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000]
if {[llength $hold] == 0} {
    error "no hold paths found at the macro inputs"
}
set worst_hold {}
set below 0
foreach path $hold {
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < 0} {
        incr below
    }
    if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
        set worst_hold [list $slack [get_full_name [$path pin]]]
    }
}
puts [format "macro input hold worst %.1f ps at %s, %d of %d pins below 0" {*}$worst_hold $below [llength $macro_inputs]]
if {$below > 0} {
    incr faults
}
if {$faults > 0} {
    error "$faults macro clock faults at $corner"
}
puts "PASS macro clocks at $corner"
