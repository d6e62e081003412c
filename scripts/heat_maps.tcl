# Placement density and routing congestion maps of a placed layout
# DEF=placed.def OUT=folder openroad -threads 4 -exit -no_splash scripts/heat_maps.tcl
# (QT_QPA_PLATFORM=offscreen), written as OUT/density.png and OUT/congestion.png

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set out [file normalize $::env(OUT)]
file mkdir $out

# Trial global route with the flow's layers and adjustment, not saved
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $out/congestion.rpt

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list -2 -2 [expr {[$die xMax] / double($micron) + 2}] [expr {[$die yMax] / double($micron) + 2}]]

set drawing {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach {map file} {{Placement Density} density.png {Routing Congestion} congestion.png} {
        gui::set_display_controls "Heat Maps/*" visible false
        gui::set_display_controls "Heat Maps/$map" visible true
        save_image -area $area -resolution 0.2 $out/$file
    }
}
gui::show $drawing false
