# Router session on the scratch layout, for the branch nets alone

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(METAL_SCRATCH)
set_thread_count $::env(METAL_THREADS)

set block [ord::get_db_block]
set branches 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr branches
    }
}
puts "Branch nets to route: $branches"

# Branches stay below V4, so that every mask from V4 up is the base's
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(METAL_WORK)/scratch_drc.rpt
write_def $::env(METAL_WORK)/scratch_routed.def
