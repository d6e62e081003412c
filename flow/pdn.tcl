# Supply grid: M1/M2 rails, M5 straps, M6, top mesh M8/M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, supply pins on M9
# Wires of 1.6 um on M8 and M9 need 1.0 um of spacing along a long run. M9
# has a quarter of the pitch of M8, because the drop at SS across the regfile
# columns comes from the M6 straps that carry their current sideways to the
# M9 straps and from the stacked vias between them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0

# Joins only where the layers cross. M6 reaches M9 through stacked vias,
# since M6 and M8 run the same way. The stack uses single cuts at a pitch of
# 0.114 um and at most five columns, because the wide V6 bars stand 34 nm
# apart (the deck wants 45) and a full-width M7 landing breaks the M7 width
# limit of 0.64 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -dont_use_vias {M7_M6widePWR.*} -max_columns 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their M4 supply pins run east-west, so M5 straps cross them. They
# stand five times closer than in the core, because one core strap fed a
# whole regfile through a few V5 cuts.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
