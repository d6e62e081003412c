R12: release 1.2
================

R12 is ``make signoff SIGNOFF_FLAGS=--release`` at commit e84a234, on a
fresh clone beside the project with an empty build folder and 8 flow
threads, followed by ``make handoff``. It took 2,749 s (46 minutes) on 15
cores, and the hand-off 56 s, which rebuilt nothing.

::

    PASS  base sign-off                        557 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  base own checks                        4 s  PASS reset_xcheck
    PASS  base full-frame bench case            49 s  persist_full BENCH PASS    38.9 s
    PASS  border layout                         54 s
    PASS  border sign-off                      455 s  SIGNOFF PASS lsl_eco: 31 passed
    PASS  border own checks                      5 s  PASS macro_freeze
    PASS  border equivalence                     9 s  equivalent, 7 s
    PASS  border equivalence fault run          75 s  unequal, 74 s
    PASS  release 1.0 netlists unchanged         1 s  build/eco/synth/lsl.v: OK
    PASS  grade layout                         110 s
    PASS  grade sign-off                       525 s  SIGNOFF PASS lsl_fast: 31 passed
    PASS  grade own checks                       6 s  PASS macro_freeze
    PASS  grade floorplan and constraints       54 s  PASS constraints of lsl_shift.sdc
    PASS  low-power layout                     112 s
    PASS  low-power sign-off                   562 s  SIGNOFF PASS lsl_lp: 31 passed
    PASS  low-power own checks                   8 s  PASS macro_freeze
    PASS  low-power floorplan and constraints   52 s  PASS constraints of lsl_shift.sdc
    PASS  low-power macro clocks                 9 s  PASS macro clocks at FF

Every sign-off ran under the release bars with nothing pending, and its
``record`` check compared the run with ``runs/signoff.csv`` and passed.
The figures equal R09's for the base, the border change and the grade
(power 126.89, 126.89 and 136.68 mW, setup +45.8, +42.3 and +26.5 ps) and
R11's for ``lsl_lp`` (65.72 mW, setup +37.2 ps, hold +11.2 ps, static drop
1.01%, clock slew 29.3 ps). The revision's abstract and timing models in
``build/handoff/lp`` are the same files, byte for byte, as those read for
the integration notes.

CI (``.ci/run`` on a clean clone of the same commit, bare environment)
passed in 671 s before the release run.
