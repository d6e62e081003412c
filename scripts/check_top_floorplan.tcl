# The placed or routed top against its floorplan and scan plan
# DEF=placed.def CONFIG=flow/top.mk openroad -exit scripts/check_top_floorplan.tcl

source [file join [file dirname [info script]] read_top_placed.tcl]
read_sdc constraints/lsl_top_func.sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc um {value} {
    expr {$value / $::dbu}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Flow settings; the last assignment of a name holds
set config [split [read [open $::env(CONFIG)]] "\n"]
proc setting {name} {
    set found 0
    foreach line $::config {
        if {[regexp "^export $name\\s*=\\s*(.*)$" $line -> value]} {
            set found 1
            set last [string trim $value]
        }
    }
    if {!$found} {
        fail "setting $name is missing from the flow configuration"
        return ""
    }
    return $last
}

# Routing layers
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
    fail "signals may route above M7 ([setting MAX_ROUTING_LAYER])"
}
if {[setting MIN_ROUTING_LAYER] ne "M2"} {
    fail "signal routing starts on [setting MIN_ROUTING_LAYER], not M2"
}

# Outline as the configuration gives it
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set wanted [setting $name]
    set actual [lmap value [corners $box] {format %.3f [um $value]}]
    if {[llength $wanted] != 4} {
        fail "setting $name is not four coordinates: $wanted"
        continue
    }
    foreach want $wanted have $actual {
        if {abs($want - $have) > 0.001} {
            fail "$name of the layout is $actual um, not the configuration's $wanted"
            break
        }
    }
}
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# The block: one instance, fixed, unrotated, inside the ring
set lsl_instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend lsl_instances $inst
    }
}
if {[llength $lsl_instances] != 1 || [[[lindex $lsl_instances 0] getMaster] getName] ne "lsl"} {
    fail "the top holds [llength $lsl_instances] blocks, not one lsl"
    puts "FAIL floorplan and scan: $failures problems"
    exit 1
}
set lsl [lindex $lsl_instances 0]
set lsl_box [$lsl getBBox]
lassign [setting LSL_RING] west east north south
set halo [setting LSL_RING_HALO]
set depths [dict create \
    west [expr {[um [$lsl_box xMin]] - [um [$core xMin]] - $halo}] \
    east [expr {[um [$core xMax]] - [um [$lsl_box xMax]] - $halo}] \
    north [expr {[um [$core yMax]] - [um [$lsl_box yMax]] - $halo}] \
    south [expr {[um [$lsl_box yMin]] - [um [$core yMin]] - $halo}]]
puts [format "Block %s at %.3f %.3f um, %s, %s" [$lsl getName] [um [$lsl_box xMin]] [um [$lsl_box yMin]] \
    [$lsl getOrient] [$lsl getPlacementStatus]]
if {[$lsl getOrient] ne "R0"} {
    fail "u_lsl is turned ([$lsl getOrient]), not R0"
}
if {[$lsl getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "u_lsl is not fixed ([$lsl getPlacementStatus])"
}
foreach side {west east north south} {
    set depth [dict get $depths $side]
    if {abs($depth - [set $side]) > 0.001} {
        fail [format "ring depth on the %s is %.3f um, not the configuration's %s" $side $depth [set $side]]
    }
}
foreach {value step axis} [list [um [$lsl_box xMin]] 0.432 x [um [$lsl_box yMin]] 2.16 y] {
    set steps [expr {$value / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
        fail "u_lsl corner $axis = $value um is off the $step um grid of the tracks and rows"
    }
}

# Ring utilization: each side's cells against its rows along the block pins
# it serves, at most 60%, which leaves the tree and repair room above the
# 50% of the derivation
proc edge_of {box outline} {
    if {[$box xMin] <= [$outline xMin]} { return west }
    if {[$box xMax] >= [$outline xMax]} { return east }
    if {[$box yMin] <= [$outline yMin]} { return south }
    if {[$box yMax] >= [$outline yMax]} { return north }
    return inside
}
set served {west vi_* east vo_* north {s_axis_* m_axis_*} south {reg_* scan_* rst_n test_mode}}
foreach {side patterns} $served {
    set from 1e12
    set to -1e12
    foreach iterm [$lsl getITerms] {
        set name [[$iterm getMTerm] getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {[edge_of $box $lsl_box] ne $side} {
            fail "block pin $name is on the [edge_of $box $lsl_box] edge of u_lsl, not the $side"
            continue
        }
        set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set from [expr {min($from, $along)}]
        set to [expr {max($to, $along)}]
    }
    dict set span $side [expr {[um $to] - [um $from]}]
    dict set side_area $side 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$lsl_box xMin]} {
        set side west
    } elseif {$x > [$lsl_box xMax]} {
        set side east
    } elseif {$y < [$lsl_box yMin]} {
        set side south
    } elseif {$y > [$lsl_box yMax]} {
        set side north
    } else {
        fail "cell [$inst getName] lies over u_lsl"
        continue
    }
    dict set side_area $side [expr {[dict get $side_area $side] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach side {west east north south} {
    set rows [expr {[dict get $depths $side] * [dict get $span $side]}]
    set utilization [expr {100 * [dict get $side_area $side] / $rows}]
    puts [format "Ring %-5s depth %.3f um, pins over %.2f um, cells %.1f um2, utilization %.1f%%" \
        $side [dict get $depths $side] [dict get $span $side] [dict get $side_area $side] $utilization]
    if {$utilization > 60} {
        fail [format "ring utilization on the %s is %.1f%%, over 60%%" $side $utilization]
    }
}

# Pins: the interface's side, and opposite the block pin of the same name on its layer
set sides {vi_* west vo_* east s_axis_* north m_axis_* north reg_* south clk south rst_n south scan_* south test_mode south}
set opposite 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set actual [edge_of $box $die]
    if {$wanted eq "" || $actual ne $wanted} {
        fail "pin $name is on the $actual side, not the ${wanted} side"
    }
    set iterm [$lsl findITerm $name]
    if {$iterm eq "NULL"} {
        continue
    }
    set block_box [$iterm getBBox]
    set layer [[$box getTechLayer] getName]
    set block_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {$layer ne [$block_layer getName]} {
        fail "pin $name is on $layer, the block's on [$block_layer getName]"
    }
    if {$actual in {west east}} {
        set offset [expr {([$box yMin] + [$box yMax]) - ([$block_box yMin] + [$block_box yMax])}]
    } else {
        set offset [expr {([$box xMin] + [$box xMax]) - ([$block_box xMin] + [$block_box xMax])}]
    }
    if {$offset != 0} {
        fail [format "pin %s stands %.3f um off the block's pin" $name [expr {$offset / 2.0 / $::dbu}]]
    } else {
        incr opposite
    }
}
puts "Pins opposite the block's pins: $opposite"

# Supply: pins on Pad only, and no grid wire on M7, which signals need.
# Over the block lie only M9 on a block strap of its own net, a Pad strap
# over each such strap moved 0.55 um away from the other net's strap of the
# pair, and V9 arrays inside the overlap of the two.
# The block's M9 supply straps in the top's coordinates, its pieces joined
# (u_lsl is R0, as checked above)
proc block_straps {net_name} {
    set lsl [lindex $::lsl_instances 0]
    lassign [$lsl getLocation] dx dy
    set spans [dict create]
    foreach mpin [[[$lsl getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set key [list [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}]]
            set low [expr {[$box yMin] + $dy}]
            set high [expr {[$box yMax] + $dy}]
            if {[dict exists $spans $key]} {
                lassign [dict get $spans $key] was_low was_high
                set low [expr {min($low, $was_low)}]
                set high [expr {max($high, $was_high)}]
            }
            dict set spans $key [list $low $high]
        }
    }
    set rects {}
    dict for {key span} $spans {
        lappend rects [list [lindex $key 0] [lindex $span 0] [lindex $key 1] [lindex $span 1]]
    }
    return $rects
}
set outline [corners $lsl_box]
set pad_shift [expr {round(0.55 * $dbu)}]
set all_straps {}
foreach net_name {VDD VSS} {
    foreach strap [block_straps $net_name] {
        lappend all_straps [list $net_name {*}$strap]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "Pad"} {
                    fail "supply pin of [$net getName] on [[$box getTechLayer] getName]"
                } else {
                    incr pins
                }
            }
        }
    }

    # Each block strap's Pad strap and the overlap that takes the vias
    set pad_straps {}
    foreach strap $all_straps {
        lassign $strap strap_net x0 y0 x1 y1
        if {$strap_net ne [$net getName]} {
            continue
        }
        set centre [expr {($x0 + $x1) / 2}]
        set partner {}
        foreach other $all_straps {
            lassign $other other_net ox0 oy0 ox1 oy1
            set other_centre [expr {($ox0 + $ox1) / 2}]
            if {$other_net ne $strap_net && ($partner eq "" || abs($other_centre - $centre) < abs($partner - $centre))} {
                set partner $other_centre
            }
        }
        set shift [expr {$partner > $centre ? -$pad_shift : $pad_shift}]
        lappend pad_straps [list [expr {$x0 + $shift}] [expr {$x1 + $shift}] \
            [expr {max($x0, $x0 + $shift)}] [expr {min($x1, $x1 + $shift)}]]
    }

    set over [dict create M9 0 Pad 0 via 0]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
            if {$layer eq "M7"} {
                fail "supply wire of [$net getName] on M7"
            }
            set shape [corners $box]
            if {![overlap $shape $outline]} {
                continue
            }
            lassign $shape sx0 sy0 sx1 sy1
            set placed 0
            if {$layer eq "M9"} {
                foreach strap $all_straps {
                    lassign $strap strap_net x0 y0 x1 y1
                    if {$strap_net eq [$net getName] && $sx0 >= $x0 && $sx1 <= $x1} {
                        set placed 1
                    }
                }
            } elseif {$layer eq "Pad"} {
                foreach pad $pad_straps {
                    lassign $pad px0 px1
                    if {$sx0 == $px0 && $sx1 == $px1} {
                        set placed 1
                    }
                }
            } elseif {$layer eq "via" && [$box getBlockVia] ne "" && [[$box getBlockVia] getBottomLayer] ne ""
                      && [[[$box getBlockVia] getBottomLayer] getName] eq "M9"} {
                foreach pad $pad_straps {
                    lassign $pad px0 px1 ox0 ox1
                    if {$sx0 >= $ox0 && $sx1 <= $ox1} {
                        set placed 1
                    }
                }
            }
            if {!$placed} {
                fail "supply shape of [$net getName] on $layer over u_lsl at [lmap value $shape {um $value}]"
            } else {
                dict incr over $layer
            }
        }
    }
    puts [format "Supply %s: %d pin shapes on Pad; over the block %d M9 pieces on its straps, %d Pad straps and %d V9 arrays in their overlaps" \
        [$net getName] $pins [dict get $over M9] [dict get $over Pad] [dict get $over via]]
}

# No top signal crosses the block. A routed layout has no signal wire
# inside it beyond the pin depth. A placed one has every layer up to M7
# closed over it, which the flow's final step takes off again.
set inset [expr {round(0.2 * $dbu)}]
set inner [list [expr {[$lsl_box xMin] + $inset}] [expr {[$lsl_box yMin] + $inset}] \
    [expr {[$lsl_box xMax] - $inset}] [expr {[$lsl_box yMax] - $inset}]]
set wired 0
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set inside 0
    while {!$inside && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            if {[overlap [corners [[$path_shape cget -shape] getBox]] $inner]} {
                set inside 1
                break
            }
        }
    }
    if {$inside} {
        fail "net [$net getName] has a wire inside u_lsl"
        incr crossing
    }
}
if {$wired == 0} {
    set closed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$lsl_box xMin] + $inset && [$box yMin] <= [$lsl_box yMin] + $inset
            && [$box xMax] >= [$lsl_box xMax] - $inset && [$box yMax] >= [$lsl_box yMax] - $inset} {
            lappend closed [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $closed} {
            fail "signal layer $layer is open over u_lsl"
        }
    }
}
puts "Signal nets routed: $wired, inside the block: $crossing"

# Scan: chain 16 holds every clk shell flop, chain 17 every reg_clk one
set clock_of {}
foreach clock {clk reg_clk} {
    foreach register [all_registers -clock $clock] {
        dict set clock_of [get_full_name $register] $clock
    }
}
proc clock_of_inst {inst} {
    set name [$inst getName]
    foreach form [list $name [string map {\\ ""} $name]] {
        if {[dict exists $::clock_of $form]} {
            return [dict get $::clock_of $form]
        }
    }
    return none
}

# Loads of a net behind buffers and inverters that repair may have put in
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend loads {*}[chain_loads [$out getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    lappend loads {*}[$net getBTerms]
    return $loads
}

set on_chain {}
foreach {chain want} {16 clk 17 reg_clk} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length < 10000} {
        set next ""
        foreach load [chain_loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set end $load
                }
                continue
            }
            if {[[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$end ne "" || $next eq ""} {
            break
        }
        if {[dict exists $on_chain [$next getName]]} {
            fail "chain $chain meets [$next getName] a second time"
            break
        }
        dict set on_chain [$next getName] $chain
        if {[clock_of_inst $next] ne $want} {
            fail "chain $chain holds [$next getName] on [clock_of_inst $next], not $want"
        }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$end eq ""} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        fail "chain $chain ends on a synchronizer's first stage [$last getName]"
    }
    puts "Scan chain $chain: $length flops on $want"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        fail "scan flop [$inst getName] is on no chain"
    }
    if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
        fail "flop [$inst getName] ($master) is not a scan flop"
    }
}

if {$failures} {
    puts "FAIL floorplan and scan: $failures problems"
    exit 1
}
puts "PASS floorplan and scan"
