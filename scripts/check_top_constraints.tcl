# The top's constraints, by the block's constraint check
# DEF=placed.def SDC=constraints/lsl_top_func.sdc openroad -exit scripts/check_top_constraints.tcl

# The block's check reads the block's libraries and layout first. The top's
# are read here instead, so that one source line of it is passed over.
set folder [file dirname [info script]]
source [file join $folder read_top_placed.tcl]
rename source ::source_file
proc source {args} {
    if {[file tail [lindex $args end]] eq "read_placed.tcl"} {
        return
    }
    uplevel 1 [list ::source_file {*}$args]
}
source [file join $folder check_constraints.tcl]
