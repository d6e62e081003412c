R15: five configurations under the release bars, commit 38e3581
================================================================

Run R15 was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 38e3581 with an empty build folder, on 15 cores (4,275 s, with a CI
run beside it for its first 16 minutes). Every verdict passed:

::

    PASS  base sign-off                        690 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  border sign-off                      636 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  release 1.0 netlists unchanged         2 s  build/eco/synth/lsl.v: OK
    PASS  grade sign-off                       571 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  low-power sign-off                   538 s  SIGNOFF PASS lsl_lp: 31 passed; not applicable: antenna, reb
    PASS  base layout digests                   34 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  metal sign-off                       639 s  SIGNOFF PASS lsl_metal: 31 passed; not applicable: antenna,
    PASS  metal own checks                       7 s  PASS macro_freeze
    PASS  metal floorplan and constraints       57 s  PASS constraints of lsl_shift.sdc
    PASS  metal equivalence                     11 s  exit 0 (equal), 9 s
    PASS  metal equivalence fault run           80 s  exit 1 (unequal), 78 s
    PASS  metal mask list                       66 s  PASS mask list: 6 of the 7 open masks differ (V1, M2, V2, M3
    PASS  metal timing against the base         49 s

with the other configurations' own checks, equivalence jobs, fault run and
macro clock check passing as in run R14. ``make handoff`` then built the
five hand-off folders in 135 s without rebuilding a layout. The
revision's abstract and three timing models equal, line for line, those
that the integration notes read.

The figures equal run R14's. Two later commits changed the opening lines of
the metal revision's scripts and left the run time out of the mask list's
file, so that two builds of one layout give the same file. No step's
result depends on either, but the release is the design of the commit
after them, and run R16 is its release run.
