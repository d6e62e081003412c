# Placed or routed top with its libraries at the slow corner, for the checks
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff [expr {[info exists ::env(LSL_HANDOFF)] ? $::env(LSL_HANDOFF) : "build/handoff/base"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $handoff/lsl.lef
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
}
read_liberty $handoff/lsl_SS.lib
read_def $::env(DEF)
