# Supply grid of the ring: M1/M2 rails, M5 and M6 straps, M9 straps in line
# with the block's M9 straps
source [file join [file dirname [info script]] top_block.tcl]


add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# The block's straps, from its abstract: pairs of 1.6 um wires every 5.4 um.
# The ring's stand every 10.8 um, in line with every other pair of the
# block, because the Pad straps over them need 2.0 um of spacing.
proc strap_centres {inst net} {
    lmap strap [block_straps $inst $net] {expr {([lindex $strap 0] + [lindex $strap 2]) / 2}}
}
set lsl [find_block_instance]
set vss_centres [strap_centres $lsl VSS]
set vdd_centres [strap_centres $lsl VDD]
set m9_pitch 10.8
set m9_offset [expr {fmod([lindex $vss_centres 0] / double($dbu) - $core_llx, $m9_pitch)}]
puts [format "Block straps: %d VSS and %d VDD on M9, top mesh offset %.3f um" \
    [llength $vss_centres] [llength $vdd_centres] $m9_offset]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset -starts_with GROUND

# The block's joins: M6 reaches M9 through stacked vias with single cuts.
# The ring has no M8 straps: with them the grid generator takes every ring
# side for a channel that M6 cannot cross and stops (PDN-0179), whatever
# their offset, so the M6 straps join the M9 straps in the ring.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -dont_use_vias {M7_M6widePWR.*} -max_columns 5
