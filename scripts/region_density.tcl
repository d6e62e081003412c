# Row area and standard-cell area by floorplan region
# DEF=layout.def openroad -exit -no_splash scripts/region_density.tcl
# DROP="VDD.voltage.csv VSS.voltage.csv" adds the worst static drop by region

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
if {[llength $macros] == 0} {
    puts "FAIL regions: no macros in $::env(DEF)"
    exit 1
}

# The band: macros stacked down from the core's top edge
set band {}
set added 1
while {$added} {
    set added 0
    foreach inst $macros {
        if {$inst in $band} {
            continue
        }
        set box [$inst getBBox]
        set joined [expr {[$core yMax] - [$box yMax] < 0.2 * $dbu}]
        foreach other $band {
            set above [$other getBBox]
            if {abs([$above yMin] - [$box yMax]) < 0.2 * $dbu && [$box xMin] < [$above xMax] && [$above xMin] < [$box xMax]} {
                set joined 1
            }
        }
        if {$joined} {
            lappend band $inst
            set added 1
        }
    }
}
set band_bottom [tcl::mathfunc::min {*}[lmap inst $band {[$inst getBBox] yMin}]]

# Streets: the gaps between the columns that reach the core's top
set columns [lsort -integer -index 0 [lmap inst $band {
    set box [$inst getBBox]
    expr {[$core yMax] - [$box yMax] < 0.2 * $dbu ? [list [$box xMin] [$box xMax]] : [continue]}
}]]
set merged {}
foreach column $columns {
    lassign $column left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
    } else {
        lappend merged $column
    }
}
set streets {}
for {set i 1} {$i < [llength $merged]} {incr i} {
    lappend streets [list [lindex $merged $i-1 1] [lindex $merged $i 0]]
}
if {[llength $streets] != 5} {
    puts "FAIL regions: [llength $streets] streets between the band's columns, not 5"
    exit 1
}

# Length of the span x0..x1 that lies in streets
proc in_streets {x0 x1} {
    set length 0
    foreach street $::streets {
        lassign $street left right
        set length [expr {$length + max(0, min($x1, $right) - max($x0, $left))}]
    }
    return $length
}

# Rows above the band's lowest edge are streets or pockets; the rest is the south band
set rows {street 0.0 pocket 0.0 south 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box dx] * double([$box dy]) / $dbu / $dbu}]
    if {[$box yMax] <= $band_bottom} {
        dict set rows south [expr {[dict get $rows south] + $area}]
    } else {
        set share [expr {[in_streets [$box xMin] [$box xMax]] / double([$box dx])}]
        dict set rows street [expr {[dict get $rows street] + $area * $share}]
        dict set rows pocket [expr {[dict get $rows pocket] + $area * (1 - $share)}]
    }
}

# Standard cells by their centre: taps, ties, repair and tree buffers count;
# fill and decap do not
set cells {street 0.0 pocket 0.0 south 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[$box getDX] * double([$box getDY]) / $dbu / $dbu}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $band_bottom} {
        set region south
    } else {
        set region pocket
        foreach street $streets {
            if {$x >= [lindex $street 0] && $x <= [lindex $street 1]} {
                set region street
            }
        }
    }
    dict set cells $region [expr {[dict get $cells $region] + $area}]
}

puts [format "Core %.2f x %.2f um, band bottom %.2f um above the core's bottom" \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] [expr {($band_bottom - [$core yMin]) / $dbu}]]
puts [format "%-12s %10s %10s %8s" region "rows um2" "cells um2" density]
set total_rows 0.0
set total_cells 0.0
foreach region {street pocket south} label {streets pockets "south band"} {
    set row_area [dict get $rows $region]
    set cell_area [dict get $cells $region]
    set total_rows [expr {$total_rows + $row_area}]
    set total_cells [expr {$total_cells + $cell_area}]
    puts [format "%-12s %10.0f %10.0f %7.1f%%" $label $row_area $cell_area [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
}
puts [format "%-12s %10.0f %10.0f %7.1f%%" total $total_rows $total_cells [expr {100 * $total_cells / $total_rows}]]

# Worst drop by region from the sign-off's voltage files (instance, pin,
# layer, x, y, volts); ground's voltage is its drop, supply's is taken
# from the 0.7 V rail
if {[info exists ::env(DROP)] && $::env(DROP) ne ""} {
    puts [format "%-12s %-5s %10s" region net "worst mV"]
    foreach path $::env(DROP) {
        set net [lindex [split [file tail $path] .] 0]
        set file [open $path]
        gets $file header
        set points {}
        while {[gets $file line] >= 0} {
            set fields [split $line ,]
            if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
                puts "FAIL regions: unreadable line in $path: $line"
                exit 1
            }
            lassign $fields inst pin layer x y volts
            lappend points $inst [expr {$x * $dbu}] [expr {$y * $dbu}] $volts
        }
        close $file
        if {![llength $points]} {
            puts "FAIL regions: no points in $path"
            exit 1
        }
        set worst {street 0.0 pocket 0.0 south 0.0 macros 0.0}
        # VDD of the drop analysis, which judges the SS corner at 0.63 V
        set supply 0.63
        foreach {inst x y volts} $points {
            set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
            set found [$block findInst [string map {\\ ""} $inst]]
            if {$found ne "NULL" && [[$found getMaster] isBlock]} {
                set region macros
            } elseif {$y < $band_bottom} {
                set region south
            } else {
                set region pocket
                foreach street $streets {
                    if {$x >= [lindex $street 0] && $x <= [lindex $street 1]} {
                        set region street
                    }
                }
            }
            dict set worst $region [expr {max([dict get $worst $region], 1000 * $drop)}]
        }
        foreach region {street pocket south macros} label {streets pockets "south band" macros} {
            puts [format "%-12s %-5s %10.1f" $label $net [dict get $worst $region]]
        }
    }
}
