R18: six configurations under the release bars, commit 8970f96
===============================================================

Run R18 was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 8970f96 with an empty build folder, on 15 cores (4,186 s, with a CI
run beside it for its first 17 minutes). It failed on one verdict of 33:

::

    PASS  base sign-off                        550 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  border sign-off                      457 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  release 1.0 netlists unchanged         1 s  build/eco/synth/lsl.v: OK
    PASS  grade sign-off                       501 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  low-power sign-off                   479 s  SIGNOFF PASS lsl_lp: 31 passed; not applicable: antenna, reb
    PASS  base layout digests                   23 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  metal sign-off                       591 s  SIGNOFF PASS lsl_metal: 31 passed; not applicable: antenna,
    PASS  compact netlist is release 1.0's       2 s  build/flow/synth/lsl.v: OK
    PASS  compact layout                        80 s
    FAIL  compact sign-off                     482 s  SIGNOFF FAIL lsl_compact (not signed off): 30 passed; failed
    PASS  compact own checks                     5 s  expected ID 4c534c01 CONTROL 00000000
    PASS  compact floorplan and constraints     67 s  PASS floorplan and scan

with every other own check, equivalence job (exit 0, equal) and fault run
(exit 1, unequal) passing. Every figure of the derivative equalled run
R17's, and its record check passed, but its fault entry could not be
built:

::

    ERROR faults       0 of 1 items passed, 19 s
            error compact_floorplan_on_base_outline: the fault's build failed, which is no
            catch ...: cp: cannot stat 'build/flow/orfs/results/asap7/lsl/base/3_place.def'

The fault copies the base's placed DEF over the derivative's. make writes
that DEF from the placed database by a pattern rule and deletes it as an
intermediate file after the run that asked for it, so a clean build has
none, while the working build where the fault was written still had one.
The fault's build now makes it first (``make place`` with the relative
path, as the base's own floorplan faults do) and needs the two placed
databases. ``signoff run --only faults`` on R18's build with that entry
passed (38 s), and run R19 repeats the whole release run at the fixed
commit.

The CI run beside it (``.ci/run`` on a clean clone of 8970f96 with an
empty environment) passed in 1,047 s. ``make handoff`` on R18's build then
wrote the six hand-off folders; the derivative's views are those that the
integration notes read.
