# Share of the register bits and macro clock pins that sit behind a clock
# gate: each clock pin's net is followed up through the tree's buffers and
# inverters to a clock gate or to a port. DB is given in the environment.

read_db $::env(DB)
set block [ord::get_db_block]

proc behind_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
            error "clock net [$net getName] is driven by $master"
        }
        set input {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    error "clock net [$net getName] is deeper than 64 stages"
}

set registers 0
set gated_registers 0
set macro_pins 0
set gated_macro_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {![$master isBlock] && ![$master isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set gated [behind_gate [$iterm getNet]]
        if {[$master isBlock]} {
            incr macro_pins
            incr gated_macro_pins $gated
        } else {
            incr registers
            incr gated_registers $gated
        }
    }
}
puts [format "register bits behind a clock gate: %d of %d (%.1f%%)" $gated_registers $registers \
    [expr {100.0 * $gated_registers / $registers}]]
puts [format "macro clock pins behind a clock gate: %d of %d" $gated_macro_pins $macro_pins]
