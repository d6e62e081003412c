# A copy of the base's layout with the trial top's Pad straps and V9 arrays over it
# DEF=lsl.def SHAPES=shapes.tcl OUT=flat.def openroad -exit scripts/flat_drop_def.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

source [file join [file dirname [info script]] .. flow top_block.tcl]
source $::env(SHAPES)
set block [ord::get_db_block]
set pad [[ord::get_db_tech] findLayer Pad]
set array [v9_array_via $block]

foreach strap $pad_straps {
    lassign $strap net_name x0 y0 x1 y1
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $pad $x0 $y0 $x1 $y1 STRIPE
}
foreach place $v9_arrays {
    lassign $place net_name x y
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $array $x $y STRIPE
}
puts "Pad straps: [llength $pad_straps], V9 arrays: [llength $v9_arrays]"
write_def $::env(OUT)
