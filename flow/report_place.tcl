# Timing and congestion of the placed design at the slow corner
# RESULTS=dir REPORT=dir, run from the project root

set results $::env(RESULTS)
set report $::env(REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $report

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/3_place.odb
read_sdc constraints/lsl_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Setup and hold with ideal clocks
report_worst_slack -max -digits 1 > $report/wns.txt
report_tns -max -digits 1 >> $report/wns.txt
report_worst_slack -min -digits 1 >> $report/wns.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $report/setup_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.txt

# Congestion from a trial global route, not saved
global_route -allow_congestion -congestion_report_file $report/congestion.rpt -verbose
