# After the clock tree: macro clock gates, small gated branches, timing repair

set block [ord::get_db_block]

# Clock arrivals of the built tree, before the gates load it
set ::clock_tree_built 1
source $::env(LSL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock gates onto the tree
# Each gate is clocked from the net above the leaf buffer that clocks the
# nearest flop of its own wrapper. The gate then stands level with that leaf
# buffer and its delay into the 25 fF pin about equals the leaf's, so the
# macro is clocked with the flops that drive its inputs and take its
# outputs. A leaf that is not driven by a buffer, or a net above it that is
# not driven by a buffer, stops the flow, since the gate would then sit at
# another level of the tree.
set groups {}
foreach entry $::macro_gates {
    lassign $entry gate_name macro_name pin
    set gate [$block findInst $gate_name]
    set wrapper [string range $macro_name 0 [string last . $macro_name]]
    lassign [$gate getLocation] x y
    set best {}
    set best_distance {}
    foreach register $::root_registers {
        lassign $register register_name clock_pin
        if {[string first $wrapper $register_name] != 0} {
            continue
        }
        set register_inst [$block findInst $register_name]
        lassign [$register_inst getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$register_inst findITerm $clock_pin]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no flop of $wrapper on the clock tree"
    }
    set leaf [$best getNet]
    set leaf_buffer {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        error "the leaf [$leaf getName] of $wrapper is not driven by a buffer"
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set parent_driver {}
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent_driver [$iterm getInst]
        }
    }
    if {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]} {
        error "the net [$parent getName] above leaf [$leaf getName] is not driven by a buffer"
    }
    dict lappend groups [$parent_driver getName] [list $gate_name [$leaf_buffer getName]]
}

# A buffer of its own for each gate
# A gate's clock input loads 5.9 fF, as much as nine leaf buffers, and four
# gates joined straight to one net made its leaves up to 17 ps late even
# after its driver was made the largest buffer, because the net then also
# reached out to the macro edge. So each gate gets a copy of the net's
# driver, fed from the same net above and placed at the gate, and the
# leaves keep the tree that the builder balanced. A copy shared by the
# gates of several wrappers could not match every wrapper's flops.
set copies {}
dict for {driver_name members} $groups {
    set driver [$block findInst $driver_name]
    set above [[$driver findITerm A] getNet]
    foreach member $members {
        set gate [$block findInst [lindex $member 0]]
        set copy [odb::dbInst_create $block [$driver getMaster] [lindex $member 0]_driver]
        set net [odb::dbNet_create $block [lindex $member 0]_clock]
        $net setSigType CLOCK
        [$copy findITerm A] connect $above
        [$copy findITerm Y] connect $net
        [$gate findITerm CLK] connect $net
        lassign [$gate getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend copies [list $copy [lindex $member 1] [list [lindex $member 0]]]
    }
}
global_connect
puts "Macro clock gates joined above register leaves: [llength $::macro_gates], through [llength $copies] buffers"

# Each copy is sized so that the macro pins behind its gates are clocked as
# close as can be to the mean of their wrappers' flops, which the macro clock
# report holds within 15 ps. Matching the gates' own clock inputs to a leaf
# buffer's input left a shared copy with a slow slew, and its gates late.
proc wrapper_mean {block wrapper} {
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
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set gate_pins [dict create]
foreach entry $::macro_gates {
    lassign $entry gate_name macro_name pin
    dict set gate_pins $gate_name [list $macro_name/$pin [string range $macro_name 0 [string last . $macro_name]]]
}
estimate_parasitics -placement
set sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
foreach entry $copies {
    lassign $entry copy leaf_buffer gates
    set means {}
    foreach gate $gates {
        lappend means [wrapper_mean $block [lindex [dict get $gate_pins $gate] 1]]
    }
    set best_size {}
    set best_error {}
    foreach size $sizes {
        $copy swapMaster [[ord::get_db] findMaster $size]
        set mismatch 0.0
        foreach gate $gates mean $means {
            set arrival [get_property [get_pins [lindex [dict get $gate_pins $gate] 0]] arrival_max_rise]
            set mismatch [expr {max($mismatch, abs($arrival - $mean))}]
        }
        if {$best_size eq "" || $mismatch < $best_error} {
            set best_size $size
            set best_error $mismatch
        }
    }
    $copy swapMaster [[ord::get_db] findMaster $best_size]
    puts [format "Gate buffer %s %s for %d gates, macro pins within %.1f ps of their wrappers' flops" \
        [$copy getName] $best_size [llength $gates] $best_error]
}

# Gated branches without a buffer
# The tree builder may leave a clock gate that drives ten registers or fewer
# driving them directly, which the sign-off does not count as a tree. The
# macro gates drive their pins alone and are left out.
set macro_gate_names [lmap entry $::macro_gates {lindex $entry 0}]
set unbuffered 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gate_names} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name [$inst getName]_clkbuf -net_name [$net getName]_leaf
        incr unbuffered
    }
}
puts "Gated branches given a leaf buffer: $unbuffered"

# Constraints again, so that port delays count from the mean arrival of the tree
source $::env(LSL_SDC)
set_propagated_clock [all_clocks]

# Setup and hold repair at both corners
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
