# Shell scan chains by location: chain 16 for clk, chain 17 for reg_clk

source [file join [file dirname [info script]] top_block.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc shell_scan_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The net that a port drives into the ring, behind its port buffer if any
proc chain_input_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# The input that drives an output port: its port buffer's input, or the port
proc chain_output_sink {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

# The placer's port buffering passes over a port that a tie cell drives, so
# a chain's output gets its port buffer here, inside the core at its pin
proc port_buffer {bterm} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_port]
    $bterm connect $net
    [$buffer findITerm Y] connect $net
    lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] x y
    set core [$block getCoreArea]
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Flops in order of their angle round the block's centre, from the chain's
# input pin, clockwise (-1) or counter-clockwise (1)
proc ring_order {flops from_pin turn} {
    lassign [centre_of [[find_block_instance] getBBox]] cx cy
    lassign [centre_of [[lindex [[[ord::get_db_block] findBTerm $from_pin] getBPins] 0] getBBox]] px py
    set start [expr {atan2($py - $cy, $px - $cx)}]
    set pi [expr {acos(-1)}]
    set keyed {}
    foreach inst $flops {
        lassign [centre_of [$inst getBBox]] x y
        set turned [expr {$turn * (atan2($y - $cy, $x - $cx) - $start)}]
        set turned [expr {$turned - 2 * $pi * floor($turned / (2 * $pi))}]
        lappend keyed [list $turned $inst]
    }
    lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}
}

proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    # A chain must not end on a synchronizer's first stage
    set tries [llength $flops]
    while {$tries > 0 && [string match *stage1* [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
        incr tries -1
    }

    set net [chain_input_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }

    # The RTL ties the scan outputs low; the tie cell goes once unloaded.
    # The port buffer is kept from repair, which otherwise takes it out and
    # leaves the last flop driving the pin.
    set sink [chain_output_sink "scan_out\[$index\]"]
    set old [$sink getNet]
    $sink disconnect
    if {[string match *dbBTerm* $sink]} {
        set sink [port_buffer $sink]
    }
    $sink connect $net
    [$sink getInst] setDoNotTouch 1
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    puts "Scan chain $index: [llength $flops] flops"
}

# Chain 16 runs clockwise from the south-west round the ring, chain 17
# counter-clockwise along the register port
stitch_chain 16 [ring_order [shell_scan_flops clk] {scan_in[16]} -1]
stitch_chain 17 [ring_order [shell_scan_flops reg_clk] {scan_in[17]} 1]

global_connect
