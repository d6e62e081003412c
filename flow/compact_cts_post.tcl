# lsl_compact after the clock tree: the base's steps, then a stronger driver
# for each leaf that carries both clock pins of one memory

source [file join [file dirname [info script]] cts_post.tcl]

# A leaf with a register file's two clock pins carries 50 fF of macro pins
# beside its registers. In the compact outline such a leaf of run R37 gave
# 60.5 ps of clock slew at TT at its farthest register against the limit of
# 60, while every leaf with one macro pin stayed under 38 ps (sign-off
# parasitics, leaf by leaf). Those drivers become BUFx24, and the
# placement is legalized again for the wider cell.
set strongest [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set doubled 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set macro_pins 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            incr macro_pins
        }
    }
    if {$macro_pins >= 2} {
        $inst swapMaster $strongest
        incr doubled
    }
}
puts "Leaf drivers of two or more macro clock pins made BUFx24: $doubled"
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
