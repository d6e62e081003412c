# Top pins opposite the block's pins of the same name, on the same layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lsl_box [$lsl getBBox]

proc edge_of {box outline} {
    if {[$box xMin] <= [$outline xMin]} { return west }
    if {[$box xMax] >= [$outline xMax]} { return east }
    if {[$box yMin] <= [$outline yMin]} { return south }
    if {[$box yMax] >= [$outline yMax]} { return north }
    return inside
}

set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set iterm [$lsl findITerm $name]
    if {$iterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set iterm_box [$iterm getBBox]
    set x [expr {([$iterm_box xMin] + [$iterm_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$iterm_box yMin] + [$iterm_box yMax]) / 2.0 / $dbu}]
    switch [edge_of $iterm_box $lsl_box] {
        west  { set location [list [expr {[$die xMin] / double($dbu)}] $y] }
        east  { set location [list [expr {[$die xMax] / double($dbu)}] $y] }
        south { set location [list $x [expr {[$die yMin] / double($dbu)}]] }
        north { set location [list $x [expr {[$die yMax] / double($dbu)}]] }
        default { error "block pin $name lies inside the block" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr placed
}
puts "Top pins opposite block pins: $placed"

# The shell's chains start and end on the south edge: chain 16 runs from
# west of the block's first scan input round the ring to east of its last
# scan output, and chain 17 along the register port
proc block_pin_x {name} {
    set box [[find_block_instance] findITerm $name]
    set box [$box getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set register_port_east 0
foreach iterm [$lsl getITerms] {
    if {[string match reg_* [[$iterm getMTerm] getName]]} {
        set register_port_east [expr {max($register_port_east, [block_pin_x [[$iterm getMTerm] getName]])}]
    }
}
set south [expr {[$die yMin] / double($dbu)}]
set chain_pins [list \
    {scan_in[16]} [expr {[block_pin_x {scan_in[0]}] - 4.8}] \
    {scan_out[16]} [expr {[block_pin_x {scan_out[15]}] + 4.8}] \
    {scan_in[17]} [expr {[block_pin_x reg_clk] - 2.4}] \
    {scan_out[17]} [expr {$register_port_east + 2.4}]]
foreach {name x} $chain_pins {
    place_pin -pin_name $name -layer M5 -location [list $x $south] -force_to_die_boundary
}
