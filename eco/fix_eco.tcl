# lsl_fix on the border change's routed database

set out_dir $::env(FIX_OUT)
file mkdir $out_dir
set_thread_count $::env(FIX_THREADS)

# Both corners, for setup at SS and hold at FF
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_db $::env(FIX_BASE)
source $::env(FIX_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Start state, for the counts at the end
set start_place {}
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the border change's database"
    }
    return $inst
}

# The patch names its cells and nets eco_*, as the border change's were,
# and the database already holds those names. New ones are made fix_*, so
# that a patch net can never join a border net of the same name.
proc fix_name {name} {
    regsub {^eco_} $name fix_ name
    return $name
}

set touched {}
proc patch_net {reference} {
    global block touched
    lassign $reference kind name pin
    switch $kind {
        base {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block fix_[string map {. _ [ _ ] _ $ _ \\ {}} $name]_$pin]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        new {
            set name [fix_name $name]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        default {
            error "unknown reference $reference"
        }
    }
    dict set touched [$net getName] 1
    return $net
}

proc reconnect {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} {
            return
        }
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Targets: each patch cell goes to the centre of the start pins it joins,
# and cells that only join other patch cells follow those.
set target {}
set members {}
foreach entry $eco_cells {
    lassign $entry name master pins
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "new"} {
            dict lappend members [lindex $reference 1] $name
        }
    }
}
foreach pass {1 2 3 4 5 6} {
    foreach entry $eco_cells {
        lassign $entry name master pins
        set xs {}
        set ys {}
        foreach {pin reference} $pins {
            lassign $reference kind net_name other_pin
            if {$kind eq "base"} {
                lassign [pin_centre [[find_inst $net_name] findITerm $other_pin]] x y
            } elseif {$kind eq "sibling"} {
                lassign [centre [find_inst $net_name]] x y
            } elseif {$kind eq "new" && [dict exists $members $net_name]} {
                foreach other [dict get $members $net_name] {
                    if {$other ne $name && [dict exists $target $other]} {
                        lassign [dict get $target $other] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
                continue
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
        foreach endpoint $eco_reconnect {
            lassign $endpoint inst pin reference
            set net_name [lindex $reference 1]
            if {[lindex $reference 0] eq "new" && [dict exists $members $net_name] && $name in [dict get $members $net_name]} {
                lassign [pin_centre [[find_inst $inst] findITerm $pin]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set target $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# Spare pool: only the spares that the list of the start database marks
# free. Twelve spare gates there carry border logic under their spare
# names, and rewiring one would cut a border net.
proc family {master} {
    regsub {x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $master {} name
    return $name
}
set spares {}
set free_count 0
set file [open $::env(FIX_SPARES)]
while {[gets $file line] >= 0} {
    if {[llength $line] < 4 || ![string match spare_* [lindex $line 1]] || [lindex $line 3] ne "free"} {
        continue
    }
    set inst [find_inst [lindex $line 1]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            error "spare [$inst getName] is listed free but drives [$net getName]"
        }
    }
    dict lappend spares [family [[$inst getMaster] getName]] $inst
    incr free_count
}
close $file
puts "Free spares: $free_count"

set spare_reach [expr {25 * $dbu}]
set created {}
set spares_used {}
set registers {}

set core [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach entry $eco_cells {
    lassign $entry name master pins
    set place [expr {[dict exists $target $name] ? [dict get $target $name] : $core_centre}]
    set kind [family $master]
    set is_register [expr {$name in $eco_registers}]
    if {$is_register} {
        regexp {x(\d+)_ASAP7_75t_(R|L|SL)$} $master -> drive vt
        set master SDFHx${drive}_ASAP7_75t_$vt
        set kind SDFH
    }

    # nearest free spare of the same function, else a new cell
    set inst NULL
    if {[dict exists $spares $kind]} {
        set best ""
        foreach spare [dict get $spares $kind] {
            set gap [distance [centre $spare] $place]
            if {$gap <= $spare_reach && ($best eq "" || $gap < [lindex $best 0])} {
                set best [list $gap $spare]
            }
        }
        if {$best ne ""} {
            set inst [lindex $best 1]
            dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $inst]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
                    dict set touched [[$iterm getNet] getName] 1
                    $iterm disconnect
                }
            }
            puts "Spare [$inst getName] for $name, [format %.1f [expr {[lindex $best 0] / double($dbu)}]] um from its target"
            if {$is_register} {
                $inst rename [db_name $name]
            }
            lappend spares_used [$inst getName]
        }
    }
    if {$inst eq "NULL"} {
        set cell_name [expr {$is_register ? [db_name $name] : [fix_name $name]}]
        set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
        if {$inst eq "NULL"} {
            error "could not create $cell_name ($master)"
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        lappend created [$inst getName]
    }

    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "sibling"} {
            continue
        }
        reconnect [$inst findITerm $pin] [patch_net $reference]
    }
    if {$is_register} {
        lappend registers [list $inst [lrange [dict get $pins CLK] 1 end]]
    }
}

# Changed inputs of cells, registers and macros of the start
set changed {}
foreach endpoint $eco_reconnect {
    lassign $endpoint inst pin reference
    reconnect [[find_inst $inst] findITerm $pin] [patch_net $reference]
    lappend changed [[find_inst $inst] getName]
}

# New registers take the clock leaf of their nearest sibling and follow it
# in its scan chain.
foreach register $registers {
    lassign $register inst siblings
    set place [centre $inst]
    set order {}
    foreach sibling $siblings {
        lappend order [list [distance [centre [find_inst $sibling]] $place] $sibling]
    }
    set joined 0
    foreach item [lsort -integer -index 0 $order] {
        set sibling [find_inst [lindex $item 1]]
        set chain_net [[$sibling findITerm QN] getNet]
        if {$chain_net eq "NULL"} {
            continue
        }
        set next ""
        foreach iterm [$chain_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            continue
        }
        reconnect [$inst findITerm CLK] [[$sibling findITerm CLK] getNet]
        reconnect [$inst findITerm SE] [[$sibling findITerm SE] getNet]
        reconnect [$inst findITerm SI] $chain_net
        reconnect $next [[$inst findITerm QN] getNet]
        puts "Register [$inst getName]: clock and scan after [$sibling getName]"
        set joined 1
        break
    }
    if {!$joined} {
        error "no scan neighbour for [$inst getName]"
    }
}

# Dead logic: gates and ties on the touched nets whose outputs no longer
# drive anything. Spares stay, used or not.
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    set candidates {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set candidates [[$iterm getInst] getName] 1
            }
        }
    }
    foreach name [dict keys $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]] || ![string match CORE* [$master getType]]} {
            continue
        }
        if {[regexp {^(SDF|DFF|ICG|ASYNC|DHL|DLL)} [$master getName]]} {
            continue
        }
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set used 1
            }
        }
        if {!$outputs || $used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# Buffer trees for the patch's own nets that fan out widely: groups of
# eight sinks by place, strong buffers above the leaves, and one more after
# the driver, which is often a small spare gate. Border nets keep the trees
# that the border change gave them.
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_R]
set upper_master [$db findMaster BUFx12f_ASAP7_75t_R]
set buffers 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![string match fix_* $name]} {
        continue
    }
    set level 0
    while {1} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list {*}[pin_centre $iterm] $iterm]
            }
        }
        if {[llength $sinks] <= 8} {
            break
        }
        set master [expr {$level ? $upper_master : $leaf_master}]
        set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
        for {set first 0} {$first < [llength $sinks]} {incr first 8} {
            set group [lrange $sinks $first [expr {$first + 7}]]
            set xs [lmap sink $group {lindex $sink 0}]
            set ys [lmap sink $group {lindex $sink 1}]
            set buffer [odb::dbInst_create $block $master ${name}_buffer_${level}_$first]
            set branch [odb::dbNet_create $block ${name}_branch_${level}_$first]
            $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $buffer setPlacementStatus PLACED
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            dict set touched [$branch getName] 1
            lappend created [$buffer getName]
            incr buffers
        }
        incr level
    }
    if {$level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set buffer [odb::dbInst_create $block $upper_master ${name}_buffer_root]
        set trunk [odb::dbNet_create $block ${name}_trunk]
        $buffer setLocation {*}[pin_centre $driver]
        $buffer setPlacementStatus PLACED
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $trunk
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $trunk
        dict set touched [$trunk getName] 1
        lappend created [$buffer getName]
        incr buffers
    }
}
puts "Buffers on wide nets: $buffers"

# Every cell of the start is locked until the new cells are legal
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([dict exists $start_place $name] || $name in $spares_used) && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# Timing repair on the new cells alone
# Every cell of the start, the used spares too, is marked dont_touch, so
# that the repair can only size patch cells and add buffers. Logic rebuilds,
# cell moves and the finishing steps stay off, because these can reach
# existing cells or the frozen clock tree. The margins allow for the
# incremental route, which the placement estimates cannot see.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints lsl_func.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_opt_config -keep_logic 1

set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
foreach name $spares_used {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design -slew_margin 10
repair_timing -setup -setup_margin 40 -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin 10 -skip_cell_moves -skip_placing_again
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

foreach inst $kept {
    $inst setDoNotTouch 0
}

# The repair's cells join the new ones, and all their nets are routed again
set patch_created $created
set created {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name] || $name in $spares_used || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        continue
    }
    lappend created $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set repair_added 0
foreach name $created {
    if {$name ni $patch_created} {
        incr repair_added
    }
}
puts "Cells added by the repair: $repair_added"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Route the touched nets again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0

# Fill and supplies
filler_placement $::env(FIX_FILL_CELLS)
global_connect

# Counts against the start, fill aside
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name] || $name in $spares_used || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [dict get $start_place $name] location master
    if {$location ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set rewired {}
foreach name [lsort -unique $changed] {
    if {[$block findInst $name] ne "NULL"} {
        lappend rewired $name
    }
}
set report [open $out_dir/eco_counts.txt w]
puts $report "patch cells [llength $eco_cells]"
puts $report "free spares $free_count"
puts $report "spares used [llength $spares_used]"
puts $report "cells added [llength $created]"
puts $report "buffers added $buffers"
puts $report "repair cells added $repair_added"
puts $report "cells removed [llength $removed]"
puts $report "cells moved $moved"
puts $report "cells resized $resized"
puts $report "cells rewired [llength $rewired]"
puts $report "nets rerouted [dict size $touched]"
puts $report "spares: [join $spares_used]"
puts $report "added: [join $created]"
puts $report "rewired: [join $rewired]"
puts $report "removed: [join $removed]"
close $report

write_db $out_dir/lsl.odb
write_def $out_dir/lsl.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/lsl.v

# Netlist for the equivalence check: no scan outputs, which the RTL ties
# low, and no spare cells that are still unused
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/lsl_func.v
