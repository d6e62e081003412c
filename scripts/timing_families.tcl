# Setup endpoints below a slack bound at the slow corner, counted by the
# families of the speed grade's plan. A routed database is read with its
# parasitics (SPEF), a placed one with the placement's estimate.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_2*.lib*] {
        read_liberty $file
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

# Clocks are propagated from the tree stage on (PROPAGATED=1), and ideal
# before it
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
read_db $::env(DB)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}
set bound [expr {[info exists ::env(BOUND_PS)] ? $::env(BOUND_PS) : 0.0}]

# Families, first match wins
set families {
    merge_queue  {u_labeler.u_queue*}
    statistics   {u_stats.*}
    labeler      {u_labeler.*}
    gain         {u_gain.* vo_*}
    edge         {u_front.u_edge.*}
    map_streams  {u_map_* s_axis_* m_axis_*}
    resolver     {u_resolver.*}
}

set counts [dict create]
set worst [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $bound]
foreach path $paths {
    set endpoint [get_full_name [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    set family other
    foreach {name patterns} $families {
        foreach pattern $patterns {
            if {[string match $pattern $endpoint]} {
                set family $name
                break
            }
        }
        if {$family ne "other"} {
            break
        }
    }
    dict incr counts $family
    if {![dict exists $worst $family] || $slack < [lindex [dict get $worst $family] 0]} {
        dict set worst $family [list $slack $endpoint]
    }
}

puts "endpoints below [format %.1f $bound] ps: [llength $paths]"
foreach family [lsort [dict keys $counts]] {
    lassign [dict get $worst $family] slack endpoint
    puts [format "family %-12s %5d  worst %7.1f ps  %s" $family [dict get $counts $family] $slack $endpoint]
}
report_worst_slack -max -digits 1
report_tns -digits 1
