# Taps and end caps, rows cut around the macros

# Taps every 25 um keep every cell within the 30 um well-tie reach on both
# sides, with room for a tap lost next to a macro.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
