# Before the clock tree: macro clock pins off the clock nets

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers beside them, which costs hold buffers on every macro
# input. Their clock pins are taken off here and joined to the register tree
# in cts_post.tcl.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::root_registers {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]
                      && ![string match spare_* [$inst getName]]} {
                lappend ::root_registers [list [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
}
foreach entry $::macro_clock_pins {
    lassign $entry name pin
    [[$block findInst $name] findITerm $pin] disconnect
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# Clock wires are estimated on M5, where the tree is routed, and not with
# the platform's far higher default resistance.
set_wire_rc -clock -layer M5
