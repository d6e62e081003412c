R31: release 1.7
================

Run R31 is the release run of release 1.7, taken as a new user would take
it: a fresh clone of commit 8a40ec6 beside the locked limits, an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--release`` with
``signoff`` 1.6d on the machine's 15 cores. It took 8,256 s (138 minutes)
and ended with make's exit code 0. (Run R30 was not used.)

Verdicts
--------

All 51 verdicts but one passed, and that one is the listed miss::

    PASS  base sign-off                        644 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  border sign-off                      525 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  release 1.0 netlists unchanged         2 s  build/eco/synth/lsl.v: OK
    PASS  grade sign-off                       579 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  low-power sign-off                   615 s  SIGNOFF PASS lsl_lp: 31 passed; not applicable: antenna, reb
    PASS  base layout digests                   28 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  compact sign-off                     578 s  SIGNOFF PASS lsl_compact: 31 passed; not applicable: antenna
    PASS  seven-row layout                     130 s  cp /work/release-r31/build/f7/flow/orfs/results/asap7/lsl/ba
    PASS  seven-row sign-off                   580 s  SIGNOFF PASS lsl_f7: 31 passed; not applicable: antenna, reb
    PASS  seven-row own checks                   9 s  PASS macro_freeze
    PASS  seven-row floorplan and constraints    80 s  PASS floorplan and scan
    PASS  seven-row equivalence and fault run    98 s  (the fault run's checker ends with exit 1 in 83 s)
    PASS  hand-off views from sign-off parasitics   213 s  -rw-r--r-- 1 root root     4469 Dec 24 22:02 lsl_shift.sdc
    PASS  top sign-off                         538 s  SIGNOFF PASS lsl_top: 31 passed; not applicable: frozen, ant
    OPEN  top flat timing against the models    15 s  make[1]: *** [tools/top_ci.mk:24: top-flat-timing] Error 1
    PASS  top and block drop sum                 0 s  DROP SUM PASS

(The metal revision's sign-off and its own checks, the border and metal
equivalence jobs with their fault runs, the full-frame bench case and the
rest passed too; the lines above are an excerpt.) The one OPEN verdict is
the reset pins' flat timing against the models, listed in ``tb/pending``
since release 1.5 (design review, T10). The derivative's equivalence step
ends with its fault run's unequal verdict (exit 1), which is the pass; the
routed netlist before it was proved equal (exit 0).

Figures
-------

Every figure of the released configurations' and the trial top's sign-off
reports equals run R27's, apart from simulation times, so the released
netlists, the base's layout digests and the trial top are as in release
1.6. ``lsl_f7``'s figures equal those of its record run in R29:

=============================== =====================
figure                          ``lsl_f7`` (R31)
=============================== =====================
sign-off                        SIGNOFF PASS, 31 passed
setup at SS, hold at FF         +26.3 ps, +9.9 ps
static drop VDD, VSS            2.53%, 2.82%
clock slew at TT                59.88 ps
clock skew, port skew           27.5 ps, 17.9 ps
power (estimate)                127.4 mW
cells synthesized               33,775
coverage, lines and branches    99.2%, 98.0%
mutants                         29 of 30
=============================== =====================

The drop sum of the trial top and the block reads as in R27 (both levels
in one analysis 2.57% on VDD and 2.69% on VSS, larger at twice the pitch).

The release took 13 minutes more than run R27 (7,488 s), about the
derivative's layout, sign-off, checks and hand-off views. CI on a clean
clone of the same commit with the machine alone took 265 s, with the
derivative's bench, placement, equivalence and early sign-off in it.
