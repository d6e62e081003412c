R16: release 1.3
================

Run R16 was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 43ecfc6 (the design of commit 783cfbd and the records up to R14)
with an empty build folder, on 15 cores, in 3,450 s. All five
configurations ended in SIGNOFF PASS under the release bars with nothing
pending, and every own check passed:

::

    PASS  base sign-off                        485 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  base own checks                        5 s  expected ID 4c534c01 CONTROL 00000000
    PASS  base full-frame bench case            50 s  persist_full BENCH PASS    39.2 s
    PASS  border layout                         55 s
    PASS  border sign-off                      520 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  border own checks                      7 s  PASS macro_freeze
    PASS  border equivalence                    11 s  exit 0 (equal), 9 s
    PASS  border equivalence fault run          74 s  exit 1 (unequal), 73 s
    PASS  release 1.0 netlists unchanged         1 s  build/eco/synth/lsl.v: OK
    PASS  grade layout                         100 s
    PASS  grade sign-off                       473 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  grade own checks                       8 s  PASS macro_freeze
    PASS  grade floorplan and constraints       48 s  PASS constraints of lsl_shift.sdc
    PASS  low-power layout                      92 s
    PASS  low-power sign-off                   425 s  SIGNOFF PASS lsl_lp: 31 passed; not applicable: antenna, reb
    PASS  low-power own checks                   7 s  PASS macro_freeze
    PASS  low-power floorplan and constraints    48 s  PASS constraints of lsl_shift.sdc
    PASS  low-power macro clocks                 8 s  PASS macro clocks at FF
    PASS  base layout digests                   25 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  metal layout                          80 s
    PASS  metal sign-off                       581 s  SIGNOFF PASS lsl_metal: 31 passed; not applicable: antenna,
    PASS  metal own checks                       6 s  PASS macro_freeze
    PASS  metal floorplan and constraints       52 s  PASS constraints of lsl_shift.sdc
    PASS  metal equivalence                      9 s  exit 0 (equal), 8 s
    PASS  metal equivalence fault run           68 s  exit 1 (unequal), 67 s
    PASS  metal mask list                       65 s  PASS mask list: 6 of the 7 open masks differ (V1, M2, V2, M3
    PASS  metal timing against the base         45 s

========================== ========== ========== ========== ========== ==========
figure                     base       border     grade      lsl_lp     lsl_metal
========================== ========== ========== ========== ========== ==========
checks passed              30         31         31         31         31
setup at SS (ps)           +45.8      +42.3      +26.5      +37.2      +45.8
hold at FF (ps)            +8.8       +8.7       +7.1       +11.2      +8.4
power (mW)                 126.9      126.9      136.7      65.7       126.9
nets rerouted              --         743        new layout new layout 11
========================== ========== ========== ========== ========== ==========

The figures equal runs R11 and R14, which the sign-off's ``record`` check
compared. ``make handoff`` then built the five hand-off folders in 118 s
and rebuilt no layout. The revision's abstract and timing models equal,
line for line, those of run R15 that the integration notes read, and its
``mask_list.txt`` names V1, M2, V2, M3, V3 and M4.

The base digests passed on this clone's rebuilt base, as in runs R14 and
R15, so three fresh builds reproduced the layout recorded in run R13.
