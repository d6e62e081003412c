R09: three configurations from a clean checkout, and release 1.1
================================================================

R09 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 0a1e51e, on a
fresh clone beside the project with an empty build folder and 8 flow
threads. It builds and signs off the base, the border change on it, and the
1.2 GHz grade, and checks that the rebuilt base and border netlists are
those of release 1.0. It took 1,912 s (32 minutes) on 15 cores.

Verdicts
--------

::

    PASS  base sign-off                        460 s  SIGNOFF PASS lsl: 29 passed
    PASS  base own checks                        4 s  PASS reset_xcheck
    PASS  base full-frame bench case            61 s  persist_full BENCH PASS    48.6 s
    PASS  border layout                         68 s
    PASS  border sign-off                      470 s  SIGNOFF PASS lsl_eco: 30 passed
    PASS  border own checks                      5 s  PASS macro_freeze
    PASS  border equivalence                     9 s  equivalent, 8 s
    PASS  border equivalence fault run          69 s  unequal, 68 s
    PASS  release 1.0 netlists unchanged         1 s  build/eco/synth/lsl.v: OK
    PASS  grade layout                         107 s
    PASS  grade sign-off                       516 s  SIGNOFF PASS lsl_fast: 30 passed
    PASS  grade own checks                       6 s  PASS macro_freeze
    PASS  grade floorplan and constraints       45 s  PASS constraints of lsl_shift.sdc

The grade's sign-off held its outline, ports, pins and pin order to the
base's final layout (``PASS frozen 4 of 4 items``), and its own checks
found all 16 macros in the base's places and orientations, 16 chains of
584, 585 and 60 flops that shift, and no unknown control output after
reset. The base and border figures equal those of R07 but the coverage,
which the ``phases`` case raised (branches 97.9% to 98.0%). The grade's
figures equal R08's.

The two new checks of this release were each seen to fail once on a bad
input. With one comment line added to a copy of the base's synthesized
netlist, the hash check printed ``build/flow/synth/lsl.v: FAILED`` and
exited 1. With one line added at the top of a copy of the released
statistics unit, the border patch applied with ``Hunk #1 succeeded at 16
(offset 1 line)``, which the patch step refuses.

Release 1.1
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release`` at commit
7ee440a (R09's design with the grade's figures recorded and the documents
of the review), on another fresh clone with an empty build folder:

::

    PASS  base sign-off                        582 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  base own checks                        5 s  PASS reset_xcheck
    PASS  base full-frame bench case            60 s  persist_full BENCH PASS    47.9 s
    PASS  border layout                         55 s
    PASS  border sign-off                      505 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  border own checks                      6 s  PASS macro_freeze
    PASS  border equivalence                    10 s  equivalent, 9 s
    PASS  border equivalence fault run          84 s  unequal, 83 s
    PASS  release 1.0 netlists unchanged         1 s  build/eco/synth/lsl.v: OK
    PASS  grade layout                         121 s
    PASS  grade sign-off                       528 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  grade own checks                       6 s  PASS macro_freeze
    PASS  grade floorplan and constraints       55 s  PASS constraints of lsl_shift.sdc

It took 2,110 s (35 minutes). All three sign-off runs compared their
figures with the record of R09 and passed (``record``), so base, border and
grade have 30, 31 and 31 checks passed. ``make handoff`` in the same clone
then wrote the three folders in 39 s. The grade's abstract, DEF and SS model
and the base's SS model equal R09's byte for byte.

Not run in either: the grade's full-frame bench case (the base's covers the
same RTL), a four-state simulation of the ``phases`` case, and a trial top
with any of the abstracts.
