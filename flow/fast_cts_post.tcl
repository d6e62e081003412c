# lsl_fast after the clock tree: the base's steps, then a stronger driver
# for each leaf that carries both clock pins of one memory, as in the
# compact derivative (flow/compact_cts_post.tcl, which sources the base's
# steps first)
#
# The grade's worst leaf of run R38 carried u_stats.u_stats1's two clock
# pins (50 fF) beside 19 registers on a BUFx16f and gave 60.2 ps of clock
# slew at TT at its farthest register against the limit of 60 (sign-off
# parasitics).

source [file join [file dirname [info script]] compact_cts_post.tcl]
