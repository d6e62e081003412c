# After the clock tree: macro clock gates, small gated branches, timing repair

set block [ord::get_db_block]

# Macro clock gates onto the tree
# Each gate takes the input net of the leaf buffer that clocks the nearest
# flop of its own wrapper. The gate then stands level with that leaf buffer
# and its delay into the 25 fF pin about equals the leaf's, so the macro is
# clocked with the flops that drive its inputs and take its outputs.
foreach name $::macro_gates {
    set gate [$block findInst $name]
    set wrapper [string range $name 0 [string last . [string range $name 0 [string last . $name]-1]]]
    lassign [$gate getLocation] x y
    set best {}
    set best_distance {}
    foreach register $::root_registers {
        lassign $register register_name clock_pin
        if {[string first $wrapper $register_name] != 0} {
            continue
        }
        set register_inst [$block findInst $register_name]
        set leaf [[$register_inst findITerm $clock_pin] getNet]
        if {$leaf eq "NULL"} {
            continue
        }
        lassign [$register_inst getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no flop of $wrapper on the register tree"
    }
    set parent $best
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
            foreach input [$leaf_buffer getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set parent [$input getNet]
                }
            }
        }
    }
    [$gate findITerm CLK] connect $parent
    puts "Macro clock gate $name on [$parent getName], beside leaf [$best getName]"
}
puts "Macro clock gates joined above register leaves: [llength $::macro_gates]"

# Gated branches without a buffer
# The tree builder may leave a clock gate that drives ten registers or fewer
# driving them directly, which the sign-off does not count as a tree. The
# macro gates drive their pins alone and are left out.
set unbuffered 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $::macro_gates} {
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
