# Pins by side: video west and east, streams north over their streets,
# register port, clock, reset and test south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_llx [expr {[$die xMin] / double($dbu)}]
set ::die_lly [expr {[$die yMin] / double($dbu)}]
set ::die_urx [expr {[$die xMax] / double($dbu)}]
set ::die_ury [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

# Spreads the ports evenly along one edge between two coordinates
proc place_along {edge from to patterns} {
    upvar #0 die_llx die_llx die_lly die_lly die_urx die_urx die_ury die_ury
    set names [port_names $patterns]
    set step [expr {($to - $from) / ([llength $names] + 1)}]
    set at $from
    foreach name $names {
        set at [expr {$at + $step}]
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list $die_llx $at] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_urx $at] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $at $die_lly] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $at $die_ury] -force_to_die_boundary }
        }
    }
}

# Video along the south band, below the macros
place_along west [expr {$core_lly + 4}] [expr {$band_bottom - 4}] {vi_valid vi_fs vi_ls vi_rgb[*]}
place_along east [expr {$core_lly + 4}] [expr {$band_bottom - 4}] {vo_valid vo_fs vo_ls vo_rgb[*]}

# Streams: the map writer works under S3 and the map reader under S4
lassign [dict get $street_span S3] west east
place_along north $west $east {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tdata[*]}
lassign [dict get $street_span S4] west east
place_along north $west $east {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tdest s_axis_tdata[*]}

# South: test and reset, the clock root at the centre, then the register port
set width [expr {$::die_urx - $::die_llx}]
set centre [expr {$::die_llx + $width / 2}]
place_along south [expr {$::die_llx + 0.10 * $width}] [expr {$centre - 4}] {scan_in[*] scan_en test_mode rst_n}
place_pin -pin_name clk -layer M5 -location [list $centre $::die_lly] -force_to_die_boundary
place_along south [expr {$centre + 4}] [expr {$::die_llx + 0.80 * $width}] {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
place_along south [expr {$::die_llx + 0.82 * $width}] [expr {$::die_llx + 0.95 * $width}] {scan_out[*]}
