R19: release 1.4
================

Run R19 was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit a9865b9, the fix of run R18's fault entry, with an empty build
folder, on 15 cores (4,577 s). All 33 verdicts passed:

::

    PASS  base sign-off                        442 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  border sign-off                      448 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  release 1.0 netlists unchanged         1 s  build/eco/synth/lsl.v: OK
    PASS  grade sign-off                       519 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  low-power sign-off                   524 s  SIGNOFF PASS lsl_lp: 31 passed; not applicable: antenna, reb
    PASS  base layout digests                   29 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  metal sign-off                       725 s  SIGNOFF PASS lsl_metal: 31 passed; not applicable: antenna,
    PASS  compact netlist is release 1.0's       2 s  build/flow/synth/lsl.v: OK
    PASS  compact layout                       103 s
    PASS  compact sign-off                     592 s  SIGNOFF PASS lsl_compact: 31 passed; not applicable: antenna
    PASS  compact own checks                     8 s  expected ID 4c534c01 CONTROL 00000000
    PASS  compact floorplan and constraints     82 s  PASS floorplan and scan
    PASS  compact regions and spares            27 s

with every other own check, equivalence job (exit 0, equal) and fault run
(exit 1, unequal) passing, the derivative's fault on the base's outline
among them. Each configuration's figures equal its recorded ones (the
record check passed in each), and the derivative's equal run R17's:
setup +27.4 ps, hold +10.7 ps, 2.55% of static drop, 59.99 ps of clock
slew, 127.0 mW, die 26,555 um2.

The clone was then brought to the later commits, which change documents,
records and the hand-off rule, and ``make handoff`` built the six folders
in 166 s without rebuilding a layout. No extraction guessed a layer's
resistance, and the derivative's abstract and the base's, the metal
revision's and the derivative's timing models equal, figure for figure,
those that the integration notes read.
