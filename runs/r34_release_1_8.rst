R34: release 1.8
================

Run R34 is the release run of release 1.8, taken as a new user would take
it: a fresh clone of commit 951b342 beside the locked limits, an empty
build folder and an empty home, and ``make signoff SIGNOFF_FLAGS=--release``
with ``signoff`` 1.6d on the machine's 15 cores. It took 8,614 s (144
minutes) and ended with make's exit code 0, with 59 verdicts passing and
one OPEN.

Verdicts
--------

An excerpt of the 60 verdicts::

    PASS  base sign-off                        737 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  border sign-off                      515 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  release 1.0 netlists unchanged         0 s  build/eco/synth/lsl.v: OK
    PASS  grade sign-off                       571 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  low-power sign-off                   579 s  SIGNOFF PASS lsl_lp: 31 passed; not applicable: antenna, reb
    PASS  base layout digests                   29 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  metal sign-off                       756 s  SIGNOFF PASS lsl_metal: 31 passed; not applicable: antenna,
    PASS  compact sign-off                     530 s  SIGNOFF PASS lsl_compact: 31 passed; not applicable: antenna
    PASS  seven-row sign-off                   571 s  SIGNOFF PASS lsl_f7: 31 passed; not applicable: antenna, reb
    PASS  fixes layout                          89 s  cp /work/release-r34/build/fix/orfs/results/asap7/lsl/base/6
    PASS  fixes sign-off                       599 s  SIGNOFF PASS lsl_fix: 31 passed; not applicable: antenna, re
    PASS  fixes own checks                       5 s  PASS macro_freeze
    PASS  fixes floorplan and constraints       60 s  PASS constraints of lsl_shift.sdc
    PASS  fixes equivalence                     10 s  eqcheck exit 0, 10 s
    PASS  fixes equivalence fault run           81 s  eqcheck exit 1, 80 s
    PASS  fixes groups on the border change     52 s  PASS  old_bound     fix     BENCH FAIL   34 pixel or map err
    PASS  fixes cases written again              1 s  new cases: sizes
    PASS  fixes hand-off views                  15 s  -rw-r--r-- 1 root root     4469 Dec 25 02:54 lsl_shift.sdc
    PASS  top sign-off                         445 s  SIGNOFF PASS lsl_top: 31 passed; not applicable: frozen, ant
    OPEN  top flat timing against the models    12 s  make[1]: *** [tools/top_ci.mk:24: top-flat-timing] Error 1
    PASS  top and block drop sum                 0 s  DROP SUM PASS

Every own check, the border, metal and seven-row equivalence jobs with
their fault runs, the mask list and the drop runs passed as well. The one
OPEN verdict is the reset pins' flat timing against the models, listed in
``tb/pending`` since release 1.5 (design review, T10). The fixes' sign-off
under the release bars passed its record check (19 of 19 figures as in
``runs/signoff.csv``).

Figures
-------

The setup and hold slacks, drop, clock slew and skew, power, cell counts,
coverage and mutant figures of every configuration's sign-off report equal
those of run R31 (and ``lsl_fix``'s those of its record run in R33), so the
released netlists, the base's layout digests, ``lsl_f7`` and the trial top
are as in release 1.7. ``lsl_fix``'s final DEF has the same SHA-256 as the
one of run R33.

=============================== ==========================
figure                          ``lsl_fix`` (R34)
=============================== ==========================
sign-off                        SIGNOFF PASS, 31 passed
setup at SS, hold at FF         +55.6 ps, +8.2 ps
test mode setup at SS           +4,331 ps
static drop                     2.49%
clock slew at TT                57.7 ps
clock skew, port skew           28.1 ps, 17.1 ps
power (estimate)                126.9 mW
cells synthesized, placed       32,494, 41,098
existing cells moved, resized   0, 0
coverage, lines and branches    99.2%, 98.2%
mutants, all and control        29 of 30, 20 of 20
bench, twelve runs              18.2 s
=============================== ==========================

Not done
--------

* ``lsl_fix``'s views have not been placed in the trial top, which still
  takes the base's.
* CI ran on a clean clone of commit c47aad9 after this run, with the machine
  alone: exit 0 in 291 s (README).
