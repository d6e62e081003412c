# The placed design against the floorplan and scan plan
# DEF=placed.def CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl

source [file join [file dirname [info script]] read_placed.tcl]
read_sdc constraints/lsl_func.sdc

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

# Boxes as {xmin ymin xmax ymax}
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Flow settings, with the files that the configuration includes; the last
# assignment of a name holds
proc config_lines {path} {
    set lines {}
    set folder [file dirname $path]
    foreach line [split [read [open $path]] "\n"] {
        if {[regexp {^include\s+(.*)$} $line -> included]} {
            set included [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} "$folder/"] [string trim $included]]
            if {![file exists $included]} {
                fail "included flow configuration $included is missing"
                continue
            }
            lappend lines {*}[config_lines $included]
        } else {
            lappend lines $line
        }
    }
    return $lines
}
set config [config_lines $::env(CONFIG)]
proc setting {name {default ""}} {
    set value ""
    set found 0
    foreach line $::config {
        if {[regexp "^export $name\\s*=\\s*(.*)$" $line -> value]} {
            set found 1
            set last $value
        }
    }
    if {$found} {
        return [string trim $last]
    }
    if {$default ne ""} {
        return $default
    }
    fail "setting $name is missing from the flow configuration"
    return ""
}
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
    fail "signals may route above M7 ([setting MAX_ROUTING_LAYER])"
}
if {[setting MIN_ROUTING_LAYER] ne "M2"} {
    fail "signal routing starts on [setting MIN_ROUTING_LAYER], not M2"
}

# Outline: die and core as the configuration gives them, the die's aspect
# ratio and the utilization within the configuration's bounds (the base's
# are the defaults)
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
set width [um [$core dx]]
set height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
lassign [setting LSL_DIE_ASPECT {1.5 1.7}] ratio_min ratio_max
puts [format "Die %.2f x %.2f um, %.0f um2, aspect ratio %.2f" $die_width $die_height [expr {$die_width * $die_height}] $ratio]
if {$ratio < $ratio_min || $ratio > $ratio_max} {
    fail "die aspect ratio [format %.2f $ratio], outside $ratio_min to $ratio_max"
}
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    # Fill and decap cells of a routed layout hold no logic
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "Core %.2f x %.2f um, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $width $height $utilization $cell_area $macro_area]
lassign [setting LSL_UTILIZATION {50 66}] utilization_min utilization_max
if {$utilization < $utilization_min || $utilization > $utilization_max} {
    fail [format "utilization %.1f%%, outside %s to %s%%" $utilization $utilization_min $utilization_max]
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > 35} {
    fail [format "SLVT share %.1f%% above 35%%" $share]
}

# Macros: inside the core, apart, pins facing a street of 15 um or more
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 16} {
    fail "[llength $macros] macros instead of 16"
}
foreach inst $macros {
    set box [corners [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set name [$inst getName]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fail "macro $name lies outside the core: $box against [corners $core]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [corners [$other getBBox]]]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    # Pins are on the west edge in R0 and MX, on the east edge when mirrored
    set orient [$inst getOrient]
    set street [expr {int(15 * $dbu)}]
    if {$orient in {R0 MX}} {
        set front [list [expr {$x0 - $street}] $y0 $x0 $y1]
    } elseif {$orient in {MY R180}} {
        set front [list $x1 $y0 [expr {$x1 + $street}] $y1]
    } else {
        fail "macro $name is turned ($orient), so its pins face north or south"
        continue
    }
    lassign $front fx0 fy0 fx1 fy1
    if {$fx0 < [$core xMin] || $fx1 > [$core xMax]} {
        fail "macro $name ($orient) has its pins toward the core edge"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $front [corners [$other getBBox]]]} {
            fail "macro $name ($orient) has [$other getName] within 15 um of its pins"
        }
    }
}

# Keep-outs: no standard cell within 1.9 um of a macro
set halo [expr {int(1.9 * $dbu)}]
set cell_boxes {}
foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock]} {
        lappend cell_boxes [corners [$cell getBBox]]
    }
}
foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set inside 0
    foreach cell $cell_boxes {
        if {[overlap $keep_out $cell]} {
            incr inside
        }
    }
    if {$inside} {
        fail "$inside cells in the keep-out of [$inst getName]"
    }
}

# Pin sides
proc side {bterm} {
    lassign [corners [$bterm getBBox]] x0 y0 x1 y1
    lassign [corners [[ord::get_db_block] getDieArea]] dx0 dy0 dx1 dy1
    if {$x0 <= $dx0} { return west }
    if {$x1 >= $dx1} { return east }
    if {$y0 <= $dy0} { return south }
    if {$y1 >= $dy1} { return north }
    return inside
}
set sides {vi_* west vo_* east s_axis_* north m_axis_* north reg_* south clk south rst_n south scan_* south test_mode south}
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
    set actual [side $bterm]
    if {$wanted eq "" || $actual ne $wanted} {
        fail "pin $name is on the $actual side, not the ${wanted} side"
    }
}

# Supply: pins on M9 only, and no grid wire on M7, which signals need
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin of [$net getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                fail "supply wire of [$net getName] on M7"
                break
            }
        }
    }
}

# Scan: every scan flop on one chain of one clock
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
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend loads {*}[chain_loads [$out getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
    set want [expr {$chain == 15 ? "reg_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length < 100000} {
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
    if {$last ne ""} {
        set data [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} [$last getName]]]/D]
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            set owner [get_full_name [get_cells -of_objects $start]]
            if {[dict exists $clock_of $owner] && [dict get $clock_of $owner] ne $want} {
                fail "chain $chain ends on [$last getName], which samples $owner of another clock"
                break
            }
        }
    }
    puts "Scan chain $chain: $length flops on $want"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![string match spare_* [$inst getName]] && ![dict exists $on_chain [$inst getName]]} {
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
