# The hardened block's one instance in the top

proc find_block_instance {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "lsl"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of lsl, not one"
    }
    return [lindex $found 0]
}

# The block's M9 supply straps in the top's coordinates, one box each. The
# abstract gives each strap in pieces, so pieces in line are joined here.
proc block_straps {inst net_name} {
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    set spans [dict create]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M9"} {
                continue
            }
            set rect [$shape getBox]
            $transform apply $rect
            set key [list [$rect xMin] [$rect xMax]]
            if {[dict exists $spans $key]} {
                lassign [dict get $spans $key] low high
                dict set spans $key [list [expr {min($low, [$rect yMin])}] [expr {max($high, [$rect yMax])}]]
            } else {
                dict set spans $key [list [$rect yMin] [$rect yMax]]
            }
        }
    }
    set straps {}
    dict for {key span} $spans {
        lassign $key x_min x_max
        lassign $span y_min y_max
        lappend straps [list $x_min $y_min $x_max $y_max]
    }
    return [lsort -integer -index 0 $straps]
}

# V9 array: 40 nm cuts at 57 nm spacing, 10 by 10, with 20 nm of M9 and
# Pad all round. The technology LEF's own V9 (32 nm generated, 100 nm fixed)
# breaks the deck's exact-width rule, so the via is defined here.
proc v9_array_via {block} {
    set via [$block findVia V9_PAD_10x10]
    if {$via ne "NULL" && $via ne ""} {
        return $via
    }
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set cut [expr {round(0.040 * $dbu)}]
    set cut_pitch [expr {round(0.097 * $dbu)}]
    set enclosure [expr {round(0.020 * $dbu)}]
    set cuts_across 10
    set span [expr {($cuts_across - 1) * $cut_pitch + $cut}]
    set low [expr {-$span / 2}]
    set via [odb::dbVia_create $block V9_PAD_10x10]
    for {set row 0} {$row < $cuts_across} {incr row} {
        for {set column 0} {$column < $cuts_across} {incr column} {
            set x [expr {$low + $column * $cut_pitch}]
            set y [expr {$low + $row * $cut_pitch}]
            odb::dbBox_create $via [$tech findLayer V9] $x $y [expr {$x + $cut}] [expr {$y + $cut}]
        }
    }
    foreach layer {M9 Pad} {
        odb::dbBox_create $via [$tech findLayer $layer] [expr {$low - $enclosure}] [expr {$low - $enclosure}] \
            [expr {$low + $span + $enclosure}] [expr {$low + $span + $enclosure}]
    }
    return $via
}
