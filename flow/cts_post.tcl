# After the clock tree: macro clock pins, small gated branches, timing repair

set block [ord::get_db_block]

# Macro clock pins onto the register tree
# Each macro takes the leaf net of the nearest ungated register, which is
# normally one of its own wrapper flops next to its pins.
foreach entry $::macro_clock_pins {
    lassign $entry name pin root
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$block findInst $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best {}
    set best_distance {}
    foreach register $::root_registers {
        lassign $register register_name clock_pin
        set register_iterm [[$block findInst $register_name] findITerm $clock_pin]
        set leaf [$register_iterm getNet]
        if {$leaf eq "NULL"} {
            continue
        }
        lassign [[$block findInst $register_name] getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf found for $name/$pin"
    }
    $iterm connect $best
    set macro_leaves([$best getName]) $best
}
puts "Macro clock pins joined to leaf nets: [llength $::macro_clock_pins]"

# A macro clock pin loads its leaf with 25 fF, as much as some fifty
# register clock pins, and the leaf buffers that the tree builder sized for
# the registers alone then gave clock slews of up to 147 ps at TT against
# the limit of 60 (probe of the tree database, leaf by leaf). Those leaf
# drivers become BUFx16f, which keeps the macro on the same leaf as its
# registers, so that no hold buffers are needed at its inputs.
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set upsized 0
foreach name [array names macro_leaves] {
    foreach iterm [$macro_leaves($name) getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] ne [$strong getName]} {
                $driver swapMaster $strong
                incr upsized
            }
        }
    }
}
puts "Leaf drivers of macro clock pins made BUFx16f: $upsized"

# Gated branches without a buffer
# The tree builder may leave a clock gate that drives ten registers or fewer
# driving them directly, which the sign-off does not count as a tree.
set unbuffered 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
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
set ::clock_tree_built 1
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
