# u_lsl at the centre of the ring of shell rows, unrotated

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

source [file join [file dirname [info script]] top_block.tcl]
set lsl [find_block_instance]
set master [$lsl getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Ring depths west, east, north and south, then the halo between ring and block
lassign $::env(LSL_RING) west east north south
set halo $::env(LSL_RING_HALO)
set x [expr {[$core xMin] / double($dbu) + $west + $halo}]
set y [expr {[$core yMin] / double($dbu) + $south + $halo}]
set east_left [expr {[$core xMax] / double($dbu) - $x - $width - $halo}]
set north_left [expr {[$core yMax] / double($dbu) - $y - $height - $halo}]
if {abs($east_left - $east) > 0.001 || abs($north_left - $north) > 0.001} {
    error "the core leaves a ring of $east_left um east and $north_left um north, not $east and $north"
}

# The block's pins lie on its own M4 and M5 tracks, which repeat every
# 0.048 um from the die's corner as the top's do, and its rows repeat every
# 0.27 um, so the block's corner must sit on 0.432 um in x and 2.16 um in y.
foreach {value step axis} [list $x 0.432 x $y 2.16 y] {
    set steps [expr {$value / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "block corner $axis = $value um is not a multiple of $step um"
    }
}
place_macro -macro_name [$lsl getName] -location [list $x $y] -orientation R0
puts [format "u_lsl at %.3f %.3f um, R0; ring west %.3f east %.3f north %.3f south %.3f, halo %.3f" \
    $x $y $west $east $north $south $halo]

# No top signal crosses the block. Its abstract obstructs only what its
# own layout uses, so the whole outline is closed on the signal layers,
# inset by 0.2 um to keep the pins at the edge open to the router.
set tech [[ord::get_db] getTech]
set inset [expr {round(0.2 * $dbu)}]
set box [$lsl getBBox]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
}

source [file join [file dirname [info script]] top_pins.tcl]
