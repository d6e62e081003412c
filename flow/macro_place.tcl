# Macro band along the north edge of the core, units west to east in data order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc size_um {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Each street has a column of macros on both sides, pins facing the street.
# A column lists its macros from north to south.
set streets {
    S1 {u_luma_row0}            {u_luma_row1}
    S2 {u_pair_row}             {u_label_row0}
    S3 {u_label_row1}           {u_uf_table u_stats0}
    S4 {u_stats1 u_stats2}      {u_stats3 u_remap}
    S5 {u_gain_row0 u_gain_row1} {u_gain_row2 u_gain_row3}
}

# Street width: what the columns leave of the core width, on the site grid
set site_width 0.054
set column_width {}
set macro_width 0.0
foreach {street west east} $streets {
    foreach column [list $west $east] {
        set width 0.0
        foreach name $column {
            set width [expr {max($width, [lindex [size_um [find_macro $name]] 0])}]
        }
        dict set column_width $column $width
        set macro_width [expr {$macro_width + $width}]
    }
}
set street_width [expr {floor(($core_urx - $core_llx - $macro_width) / 5 / $site_width) * $site_width}]
puts "Macro band: columns [format %.2f $macro_width] um, five streets of [format %.3f $street_width] um"

# West columns are mirrored so that their pins (west edge in R0) face east.
# place_macro puts the M4 pins on their tracks and may move a macro up by
# part of a track, so the band starts one M4 pitch below the core edge.
set band_top [expr {$core_ury - 0.048}]

# A column with its pins on the west edge is moved west by less than one M5
# pitch, so that the nearest M5 track runs 2 nm outside the pin edge. Where a
# track crossed the 24 nm pins, the router reached them by vias whose M4
# enclosure came too close to the macro's M4 obstruction. The columns east of
# it move with it, because a sliver between two macros breaks M4 spacing.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch

# Stacked macros stand two M4 pitches apart. Abutted, the router left a
# spacing fault between a pin wire and the lower macro at the seam.
set stack_gap 0.096

set x $core_llx
foreach {street west east} $streets {
    foreach column [list $west $east] orient {MY R0} {
        set y $band_top
        set column_x $x
        if {$orient eq "R0"} {
            set edge [expr {round($x * $dbu)}]
            set shift [expr {($edge - $m5_origin - 2) % $m5_pitch}]
            set column_x [expr {($edge - $shift) / double($dbu)}]
        }
        foreach name $column {
            set inst [find_macro $name]
            lassign [size_um $inst] width height
            set y [expr {$y - $height}]
            place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient
            set y [expr {$y - $stack_gap}]
        }
        set x [expr {$column_x + [dict get $column_width $column]}]
        if {$orient eq "MY"} {
            dict set street_span $street [list $x [expr {$x + $street_width}]]
            set x [expr {$x + $street_width}]
        }
    }
}

# The object table sits at the south mouth of S4, below the band
set objects [find_macro u_objects]
lassign [size_um $objects] width height
lassign [dict get $street_span S4] street_west street_east
set band_bottom [expr {$band_top - [lindex [size_um [find_macro u_luma_row0]] 1]}]
set x [expr {($street_west + $street_east - $width) / 2}]
# It stands 8 um lower than the band's edge would put it. Only 6 um tall, it
# is crossed by one M6 strap of each net, and right under the band both of
# these lay beneath M8 straps of the other net, which leave no room for a
# stacked via up to M9: the drop reached 8.45% at this macro against under
# 2.4% at every other (sign-off drop map, R05 grid). Between the M8 pairs,
# its M6 straps reach M9 where they cross it.
# A configuration may set LSL_OBJECTS_DROP to keep that relation in another
# outline, since the grid counts from the core's bottom and the band from its top.
set objects_drop 8.0
if {[info exists ::env(LSL_OBJECTS_DROP)]} {
    set objects_drop $::env(LSL_OBJECTS_DROP)
}
place_macro -macro_name [$objects getName] -location [list $x [expr {$band_bottom - $height - 2.0 - $objects_drop}]] -orientation R0

source [file join [file dirname [info script]] pins.tcl]
