# After detailed routing: further passes while violations are left

# The markers that the first call leaves are local knots at the macro pins,
# which a further pass from the routed wires can still open.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set pass 1} {$pass <= 2} {incr pass} {
    set violations [llength [regexp -all -inline {violation type} [read [set file [open $report]]]]]
    close $file
    puts "Router violations before pass $pass: $violations"
    if {$violations == 0} {
        break
    }
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
