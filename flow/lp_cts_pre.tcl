# Before the clock tree: macro clock gates off the clock nets

# Every macro clock pin is driven by a clock gate in its wrapper. The tree
# builder would take each gate as a sink of the register tree and clock the
# macro a gate delay after its wrapper's flops, so the gates' clock inputs
# are taken off here and joined one level above a register leaf in
# lp_cts_post.tcl.
set block [ord::get_db_block]
set ::macro_gates {}
set ::root_registers {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is on the clock port net"
            }
            if {[string match ICG* [$master getName]]} {
                foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
                    if {[[[$sink getInst] getMaster] isBlock]} {
                        lappend ::macro_gates [$inst getName]
                        break
                    }
                }
            } elseif {[$master isSequential] && ![string match spare_* [$inst getName]]} {
                lappend ::root_registers [list [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
}
foreach name $::macro_gates {
    [[$block findInst $name] findITerm CLK] disconnect
}
puts "Macro clock gates taken off the tree: [llength $::macro_gates]"

# Gates beside their pins
# The placer puts a gate between its enable logic and its macro, and a gate
# of a statistics bank, whose enable comes from the unit's pipeline, then
# drove its pin over some 40 um with 200 ps of slew at TT. Each gate is moved
# to just outside the macro edge, level with the clock pin, and the
# legalization after the tree finds it a site there. The enable has the
# whole cycle to travel.
set offset [expr {int(3.5 * [$block getDbUnitsPerMicron])}]
foreach name $::macro_gates {
    set gate [$block findInst $name]
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        set macro [$sink getInst]
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        lassign [$sink getAvgXY] found x y
        if {!$found} {
            error "no shape for [$macro getName]/[[$sink getMTerm] getName]"
        }
        set box [$macro getBBox]
        set sides [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance gate_x gate_y
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
    }
}
puts "Macro clock gates moved beside their pins: [llength $::macro_gates]"

# Clock wires are estimated on M5, where the tree is routed, and not with
# the platform's far higher default resistance.
set_wire_rc -clock -layer M5
