R36: release 1.9, every configuration laid out again
====================================================

Run R36 laid out and signed off every configuration with the mends of run
R35, power and static drop judged at SS, and the block's M9 straps every
5.4 um. It ran ``make signoff SIGNOFF_FLAGS=--record`` on commit 2c5d5aa
in the project's build folder with ``signoff`` 1.6d on the machine's 15
cores, 2 h 38 min until it was stopped in the trial top's drop analyses.
A second pass then redid the configurations whose scripts had changed, one
whole sign-off at a time, with the other steps beside them.

First pass
----------

The base, the border change, ``lsl_fast`` and ``lsl_f7`` passed every
step. The border change's ECO script ran on the new base unchanged and
moved or resized no existing cell. Eight steps failed, each for a reason
of its own:

==================================== =========================================== ===============================
step                                 cause                                       change
==================================== =========================================== ===============================
release 1.9 netlists unchanged,      the digests were those of release 1.8       recorded from this run's build
base layout digests                                                              (commit 63bb8d3)
metal layout                         the timing repair had inverted and split    the core reset found by its
                                     the core reset gate that the metal plan     function; frozen-mask wire kept
                                     looked for; after that fix the ID read      when a pin is lost (aefa410)
                                     data net, which climbs to M5 in the new
                                     base, lost its V4 and M5 shapes
low-power macro clocks               four macro pins 16.2 to 19.5 ps from their  a buffer copy per gate, sized
                                     wrappers' mean at SS (bound 15 ps): copies  to its macro pin (8ac8516)
                                     shared by several wrappers' gates
compact sign-off                     hold at FF -2.0 ps at the ``scan_in[12]``   hold repair margin 25 ps in
                                     chain head, 17 ps below the flow's estimate the derivative (5e095c4)
fixes sign-off                       its ``[frozen]`` exceptions named the       exceptions removed (5608b9f)
                                     spare flop and ``last_row_pending``, which
                                     no longer change
hand-off views                       the low-power layout had been rebuilt by    redone after the second pass
                                     its new script after its sign-off
top sign-off, floorplan, Pad rules   the ring's M9 at 5.4 um put Pad straps      the ring's M9 every 10.8 um
                                     closer than 2.0 um (44 ``PAD.S.1``)         (220fb1d, 6276e10)
top feed points                      follow the ring                             redone in the second pass
==================================== =========================================== ===============================

The low-power layout's script was tried twice on a scratch build before it
was changed: copies sized to the macro pins' arrival but still shared by
wrappers left 23.3 ps; one copy per gate gave -4.5 to +13.0 ps at SS and
passed at every corner, with slack and electrical checks passing. The
compact derivative's margin was tried the same way: +9.0 ps of hold and
+39.4 ps of setup at SS.

Second pass
-----------

The second pass ran on commits 8ac8516 to 1de244b, with the layouts and the
checks that are not whole sign-offs beside the sign-offs. The low-power
revision and the compact derivative had already been laid out again by
their new scripts inside the first pass's hand-off step. The trial top's
feed-point script had to allow a block strap without V9 arrays between two
that have them (commit ee0fa12, seen to fail when the arrays of one column
were moved off the block), and the committed feed points then came out
unchanged, since the ring's straps stand where they stood before.

============================================ =========================================
step                                         verdict
============================================ =========================================
low-power sign-off                           SIGNOFF PASS, 30 checks
low-power macro clocks                       PASS at SS, TT and FF
compact sign-off                             SIGNOFF PASS, 30 checks
lsl_fix sign-off                             SIGNOFF PASS, 30 checks
trial top sign-off                           SIGNOFF PASS, 30 checks
top floorplan, constraints, Pad rules        PASS
top feed points, block fed from the top,     PASS (the drop runs read their figures)
both levels, twice the bump pitch
top and block drop sum                       OPEN (listed): VSS 2.563% + 0.473% =
                                             3.036% against 3%
top flat timing against the models           OPEN (listed, the reset pins, T10)
metal-only sign-off                          SIGNOFF PASS, 30 checks; own checks,
                                             equivalence, mask list (V1 to V3, M2 to
                                             M4) and timing against the base PASS
hand-off views                               PASS, every configuration
============================================ =========================================

At SS the base fed from the top's V9 arrays drops 2.52% on VDD and 2.56% on
VSS, over its 2.5% share, because the top now feeds every other pair of the
block's M9 straps. The top's own drop is 0.41% and 0.47% against its 0.5%,
so the sum on VSS is 3.04%. Both levels in one analysis read 2.75% and
2.71%, within 3%. The sum stays a listed miss; no denser feed was tried.

The metal-only revision's first sign-off in this pass failed routing (a
minimum-area marker on M4 at the kept landing under the ID net's V4) and its
faults check (a cell name that the new base no longer has). The wire below a
frozen mask now stays with it, and the fault moves a cell that the base has
(commit 2a20f44).

Figures
-------

The README's table holds every configuration's figures from this run.
Timing and power with the macros' typical-only views are estimates. Against
release 1.8 (run R34, power and drop then at TT, 0.7 V):

=============================== ====================== ======================
figure                          release 1.8 (R34)      release 1.9 (R36)
=============================== ====================== ======================
base setup at SS, hold at FF    +45.8 ps, +8.8 ps      +31.0 ps, +7.1 ps
base cells synthesized, placed  32,264, 40,817         32,580, 41,565
base power                      126.9 mW (TT)          124.4 mW (SS)
base static drop                2.49% (TT)             2.18% (SS)
grade drop, clock slew          2.80%, 59.3 ps         2.36%, 59.8 ps
lsl_lp power                    65.7 mW (TT)           63.5 mW (SS)
lsl_f7 drop, hold at FF         2.82%, +9.9 ps         2.18%, +0.4 ps
lsl_fix cells added, removed    1,176, 732             645, 197
top and block drop sum          pass (TT)              3.04% on VSS (SS),
                                                       listed
=============================== ====================== ======================

Not run: the release run from a fresh clone and an empty build folder,
which would take the whole run again. The two passes ran in the project's
own build folder.
