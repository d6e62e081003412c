# After the grid: M9 straps carried into the block's straps, Pad over them,
# then the checks

source [file join [file dirname [info script]] top_block.tcl]

# The generator stops each M9 strap of the ring at its last M6 join, short
# of the block. The block's own straps start 1.071 um inside its outline, so
# each ring strap in line with one is carried on to overlap it by 1 um. The
# ring's straps stand in line with every other pair of the block's, so a
# block strap meets either both ring straps or none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lsl [find_block_instance]
set overlap [expr {round(1.0 * $dbu)}]
set joined 0
set between 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set ring_straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend ring_straps [list $swire $box]
            }
        }
    }
    foreach strap [block_straps $lsl $net_name] {
        lassign $strap x_min y_min x_max y_max
        set ends 0
        foreach entry $ring_straps {
            lassign $entry swire box
            if {[$box xMin] != $x_min || [$box xMax] != $x_max} {
                continue
            }
            if {[$box yMax] < $y_min} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMax] \
                    [$box xMax] [expr {$y_min + $overlap}] STRIPE
                incr ends
            } elseif {[$box yMin] > $y_max} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {$y_max - $overlap}] \
                    [$box xMax] [$box yMin] STRIPE
                incr ends
            }
        }
        if {$ends == 0} {
            incr between
            continue
        }
        if {$ends != 2} {
            error "block strap of $net_name at x [expr {$x_min / double($dbu)}] um meets $ends ring straps, not 2"
        }
        incr joined
    }
}
if {$joined == 0 || $joined < $between} {
    error "only $joined block straps meet the ring, and $between do not"
}
puts "Block straps joined to the ring at both ends: $joined, between them: $between"

source [file join [file dirname [info script]] top_pad.tcl]

source [file join [file dirname [info script]] pdn_check.tcl]
