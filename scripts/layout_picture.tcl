# Picture of a layout from its DEF
# DEF=placed.def PNG=picture.png openroad -exit scripts/layout_picture.tcl

set def $::env(DEF)
set png $::env(PNG)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform/$macro.lef
}
read_def $def
save_image -resolution 0.1 $png
