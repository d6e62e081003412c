# Pad straps over the top's M9 straps, joined to them by V9 arrays, and the
# top's supply pins on Pad

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pad [$tech findLayer Pad]
proc dbu_of {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Each Pad strap is as wide as its M9 strap and stands 0.55 um further from
# the other net's strap of its pair, because Pad needs 2.0 um of spacing
# and the M9 pair is only 1.0 um apart. That leaves 1.05 um of overlap
# for the vias.
set pad_width [dbu_of 1.6]
set pad_shift [dbu_of 0.55]

# V9 array of the project's own, 10 by 10 cuts, one every 1.08 um along
# each strap (four rows), centred between row edges, from the bottom of the
# M9 strap to its top
source [file join [file dirname [info script]] top_block.tcl]
set array [v9_array_via $block]
set array_pitch [dbu_of 1.08]
set array_half [expr {([[$array getBBox] yMax] - [[$array getBBox] yMin]) / 2}]
set row_origin [[$block getCoreArea] yMin]

# Every M9 column of the top, by net: the ring's straps, which run the
# die's height in line with the block's straps and beside the block
set straps {}
foreach net_name {VDD VSS} {
    set spans [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set key [list [$box xMin] [$box xMax]]
            if {[dict exists $spans $key]} {
                lassign [dict get $spans $key] low high
                dict set spans $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
            } else {
                dict set spans $key [list [$box yMin] [$box yMax]]
            }
        }
    }
    dict for {key span} $spans {
        lappend straps [list $net_name {*}$key {*}$span]
    }
}

set pad_boxes [dict create VDD {} VSS {}]
set arrays 0
foreach strap $straps {
    lassign $strap net_name x_min x_max y_min y_max
    set net [$block findNet $net_name]
    set centre [expr {($x_min + $x_max) / 2}]

    # Away from the nearest strap of the other net
    set partner {}
    foreach other $straps {
        lassign $other other_net other_min other_max
        if {$other_net eq $net_name} {
            continue
        }
        set other_centre [expr {($other_min + $other_max) / 2}]
        if {$partner eq "" || abs($other_centre - $centre) < abs($partner - $centre)} {
            set partner $other_centre
        }
    }
    set shift [expr {$partner > $centre ? -$pad_shift : $pad_shift}]
    set pad_min [expr {$centre + $shift - $pad_width / 2}]
    set pad_max [expr {$pad_min + $pad_width}]

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $pad $pad_min $y_min $pad_max $y_max STRIPE
    dict lappend pad_boxes $net_name [list $pad_min $y_min $pad_max $y_max]

    set via_x [expr {(max($x_min, $pad_min) + min($x_max, $pad_max)) / 2}]
    set first [expr {$row_origin + $array_pitch / 2}]
    while {$first - $array_half < $y_min} {
        incr first $array_pitch
    }
    for {set y $first} {$y + $array_half <= $y_max} {incr y $array_pitch} {
        odb::dbSBox_create $swire $array $via_x $y STRIPE
        incr arrays
    }
}
puts [format "Pad straps: %d, V9 arrays: %d of 100 cuts" [llength $straps] $arrays]

# Supply pins: the Pad straps
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    foreach box [dict get $pad_boxes $net_name] {
        odb::dbBox_create $bpin $pad {*}$box
    }
    $bpin setPlacementStatus FIRM
}
