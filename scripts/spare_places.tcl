# Distance of each spare group from the unit that it stands beside
# DEF=layout.def openroad -exit -no_splash scripts/spare_places.tcl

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

proc centre {pattern kind} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        set is_block [[$inst getMaster] isBlock]
        if {($kind eq "macros") != $is_block || ![string match $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $xs]} {
        puts "FAIL spare places: nothing matches $pattern"
        exit 1
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $::dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $::dbu}] [llength $xs]
}

puts [format "%-9s %16s %16s %8s" group "unit x, y um" "spares x, y um" "apart um"]
foreach {group pattern kind} {stats {*u_stats[0-3]*} macros resolver u_resolver* cells gain u_gain* cells regs u_regs* cells} {
    lassign [centre $pattern $kind] unit_x unit_y
    lassign [centre spare_${group}_* cells] spare_x spare_y count
    puts [format "%-9s %7.1f, %6.1f %7.1f, %6.1f %8.1f  (%d cells)" $group $unit_x $unit_y $spare_x $spare_y \
        [expr {hypot($spare_x - $unit_x, $spare_y - $unit_y)}] $count]
}
