# The hardened block's one instance in the top

proc find_block_instance {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "lsl"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of lsl, not one"
    }
    return [lindex $found 0]
}
