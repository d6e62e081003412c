# Spare cells for the border change, beside the logic that it touches

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Centre of the standard cells, or macros, whose names match
proc centre_of {pattern kind} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        set is_block [[$inst getMaster] isBlock]
        if {($kind eq "macros") != $is_block || ![string match $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        error "no $kind match $pattern for the spare cells"
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set places [dict create \
    stats    [centre_of {*u_stats[0-3]*} macros] \
    resolver [centre_of u_resolver* cells] \
    gain     [centre_of u_gain* cells] \
    regs     [centre_of u_regs* cells]]

set gates {NAND2x1 4 NOR2x1 4 INVx1 2 AOI22x1 2 OAI22x1 2 XOR2x2 2 BUFx2 2}
set clock [[$block findBTerm clk] getNet]

dict for {group place} $places {
    lassign $place x y
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    set count 0
    foreach {cell number} [concat $gates {SDFHx1 4}] {
        for {set i 0} {$i < $number} {incr i} {
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${group}_${cell}_$i]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $low
                }
            }
            # Spread in a small square around the place; legalization follows
            set dx [expr {($count % 6) * 2 * $dbu}]
            set dy [expr {($count / 6) * 0.27 * $dbu}]
            $inst setLocation [expr {int($x + $dx)}] [expr {int($y + $dy)}]
            $inst setPlacementStatus PLACED
            # A dont-touch flop stops the clock tree builder, so only the
            # gates are kept from repair.
            if {$cell ne "SDFHx1"} {
                $inst setDoNotTouch 1
            }
            incr count
        }
    }
    puts "Spare cells near $group: $count"
}
