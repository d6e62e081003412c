# Scan chains by location: chains 0 to 14 for clk, chain 15 for reg_clk

proc scan_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Snake order: rows of 2.7 um from south to north, alternating direction
proc snake {flops} {
    set row_height [expr {2.7 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $row_height)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# A flop whose data comes from another clock is a synchronizer's first
# stage. A chain must not end there, so such a flop is moved forward.
set ::register_clock {}
foreach clock {clk reg_clk} {
    foreach register [all_registers -clock $clock] {
        dict set ::register_clock [get_full_name $register] $clock
    }
}

proc from_other_clock {inst clock} {
    set data [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
    foreach cell [get_fanin -to $data -startpoints_only -only_cells] {
        set name [get_full_name $cell]
        if {[dict exists $::register_clock $name] && [dict get $::register_clock $name] ne $clock} {
            return 1
        }
    }
    return 0
}

# The net that a port drives into the core, behind its port buffer if any
proc port_net {name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# The input that drives an output port: its port buffer's input, or the port
proc output_sink {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

# The first stage of every synchronizer is named stage1. Its input is
# asynchronous, so a chain must not end on it.
proc synchronizer_input {inst} {
    return [string match {*stage1*} [$inst getName]]
}

proc stitch {index flops clock} {
    set block [ord::get_db_block]
    set tries [llength $flops]
    while {$tries > 0 && ([from_other_clock [lindex $flops end] $clock] || [synchronizer_input [lindex $flops end]])} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
        incr tries -1
    }

    set net [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }

    # The RTL ties the scan outputs low; the tie cell goes once unloaded
    set sink [output_sink "scan_out\[$index\]"]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    puts "Scan chain $index: [llength $flops] flops on $clock"
}

# clk flops in 15 vertical strips of equal count, west to east
set core_flops {}
foreach inst [scan_flops clk] {
    lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $total / 15}]
    set next [expr {($chain + 1) * $total / 15}]
    stitch $chain [snake [lrange $core_flops $first $next-1]] clk
}

stitch 15 [snake [scan_flops reg_clk]] reg_clk
