# Setup and hold of a routed database at one corner, and the paths through
# the cells that lsl_fix added and through the spare cells

source [file join [file dirname [info script]] eco_timing.tcl]

foreach {title pattern} {"new cells" fix_* "spare cells" spare_*} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        continue
    }
    puts "paths through $title"
    set pins [get_pins -of_objects $cells -filter "direction == output"]
    report_checks -through $pins -path_delay max -group_path_count 3 -digits 1
    report_checks -through $pins -path_delay min -group_path_count 3 -digits 1
}
