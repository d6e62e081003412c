# Before the clock tree: macro clock gates off the clock nets

# Every macro clock pin is driven by a clock gate in its wrapper. The tree
# builder would take each gate as a sink of the register tree and clock the
# macro a gate delay after its wrapper's flops, so the gates' clock inputs
# are taken off here and joined one level above a register leaf in
# lp_cts_post.tcl. The list starts from the macros, and any clock pin that
# is not driven straight by a gate on a clock port's net stops the flow.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set ::macro_gates {}
set macro_pins 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk rclk wclk}} {
            continue
        }
        incr macro_pins
        set gated [$iterm getNet]
        set gate {}
        if {$gated ne "NULL"} {
            foreach driver [$gated getITerms] {
                if {[$driver isOutputSignal]} {
                    set gate [$driver getInst]
                }
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]
            || [llength [$gated getITerms]] != 2 || [[$gate findITerm CLK] getNet] ni $clock_nets} {
            error "[$macro getName]/$pin is not driven alone by a clock gate on a clock port's net"
        }
        lappend ::macro_gates [list [$gate getName] [$macro getName] $pin]
    }
}
if {$macro_pins == 0} {
    error "no macro clock pins found"
}

# Registers on the clock ports, which the post-tree hook searches
set ::root_registers {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]
            && ![string match spare_* [$inst getName]]} {
            lappend ::root_registers [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
}

foreach entry $::macro_gates {
    [[$block findInst [lindex $entry 0]] findITerm CLK] disconnect
}
puts "Macro clock gates taken off the tree: [llength $::macro_gates] of $macro_pins macro clock pins"

# Gates beside their pins
# The placer puts a gate between its enable logic and its macro, and a gate
# of a statistics bank, whose enable comes from the unit's pipeline, then
# drove its pin over some 40 um with 200 ps of slew at TT. Each gate is moved
# to 3.5 um outside the macro edge, level with the clock pin, and the
# legalization after the tree finds it a site there. The enable has the
# whole cycle to travel.
set offset [expr {int(3.5 * [$block getDbUnitsPerMicron])}]
foreach entry $::macro_gates {
    lassign $entry gate_name macro_name pin
    set gate [$block findInst $gate_name]
    set macro [$block findInst $macro_name]
    lassign [[$macro findITerm $pin] getAvgXY] found x y
    if {!$found} {
        error "no shape for $macro_name/$pin"
    }
    set box [$macro getBBox]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset - $width}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset - $height}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
}
puts "Macro clock gates moved beside their pins: [llength $::macro_gates]"

# Clock wires are estimated on M5, where the tree is routed, and not with
# the platform's far higher default resistance.
set_wire_rc -clock -layer M5
