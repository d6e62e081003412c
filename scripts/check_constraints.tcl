# Every endpoint constrained and every name in the constraints found, per mode
# DEF=placed.def SDC=constraints/lsl_func.sdc openroad -exit scripts/check_constraints.tcl

source [file join [file dirname [info script]] read_placed.tcl]

# A query with a pattern that finds nothing stops the check
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [::unchecked_QUERY -quiet {*}$options $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
        }
        return [::unchecked_QUERY {*}$args]
    }]
}
read_sdc $::env(SDC)

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift the gated flops look unclocked, and so do the ends
# that they feed. Those are left out here, since the sign-off times them.
proc behind_clock_gate {endpoint} {
    set block [ord::get_db_block]
    set name [string map {\\ ""} [file dirname $endpoint]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return 0
    }
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc shifted_from_clock_gate {endpoint} {
    set name [string map {[ \\[ ] \\]} $endpoint]
    set pin [::unchecked_get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [::unchecked_get_ports -quiet $endpoint]
    }
    if {$pin eq ""} {
        return 0
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[behind_clock_gate [get_full_name $start]]} {
            return 1
        }
    }
    return 0
}

set failures 0
foreach kind {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
    with_output_to_variable report [list check_setup -verbose $kind]
    set items {}
    foreach line [split $report "\n"] {
        if {[string match "  *" $line]} {
            set item [string trim $line]
            if {$::env(SDC) ne "" && [string match *shift* $::env(SDC)] && ([behind_clock_gate $item] || [shifted_from_clock_gate $item])} {
                continue
            }
            lappend items $item
        }
    }
    if {[llength $items] || ([string trim $report] ne "" && ![string match "  *" [lindex [split $report "\n"] 1]])} {
        puts "FAIL $kind: [llength $items] items"
        foreach item [lrange $items 0 19] {
            puts "  $item"
        }
        incr failures
    }
}
# An input port without an input delay starts no timed path, so the
# endpoint check above cannot see it. The ports are looked up in the
# constraints as the timer holds them, written out again.
set copy_channel [file tempfile sdc_copy .sdc]
close $copy_channel
write_sdc -no_timestamp $sdc_copy
set copy_channel [open $sdc_copy]
set written [read $copy_channel]
close $copy_channel
file delete $sdc_copy
set bounds {}
foreach line [split [string map [list "\\\n" " "] $written] "\n"] {
    set ports {}
    foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
        lappend ports {*}$names
    }
    set sides {}
    if {[string match "set_input_delay *" $line]} {
        if {[string match "* -max *" $line]} {
            lappend sides max
        }
        if {[string match "* -min *" $line]} {
            lappend sides min
        }
        if {![llength $sides]} {
            set sides {max min}
        }
    } elseif {[regexp {^(create_clock|set_case_analysis|set_max_delay) } $line]} {
        set sides {max min}
    }
    foreach port $ports {
        foreach side $sides {
            dict lappend bounds $port $side
        }
    }
}
set missing {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set sides [expr {[dict exists $bounds $name] ? [dict get $bounds $name] : {}}]
    if {"max" ni $sides || "min" ni $sides} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "FAIL inputs without an input delay: [llength $missing] ports"
    foreach name [lrange $missing 0 19] {
        puts "  $name"
    }
    incr failures
}

if {$failures} {
    puts "FAIL constraints of [file tail $::env(SDC)]: $failures kinds of problem"
    exit 1
}
puts "PASS constraints of [file tail $::env(SDC)]"
