R40: release 1.12, every configuration laid out again
=====================================================

Run R40 laid out and signed off every configuration with the map reader
mend of release 1.12: a pass that begins in the first frame after a core
reset, before that frame's last line has ended, is of that frame's stream
and not its map. It ran in the project's build folder on the machine's 15
cores with ``signoff`` 1.6d, as the steps of ``make signoff`` run by
scripts of their own: the whole sign-offs one at a time (``signoff run
CONFIG -j 8 --record``), and the layouts, own checks, equivalence jobs and
drop analyses beside them. Its sources were commits 049a2f1 (RTL and the
two patches whose line numbers it moved), b455888 (bench case) and a67fb37
(digests). The layout and hand-off scripts are those of commit d7e7bd9.

Cause
-----

After a core reset the order check took any pass that began in the first
frame as that frame's map and marked the frame as claimed. A source that
the reset did not reach may send a whole map in the first frame's own
order early in that frame. At the second frame start the first frame then
did not join the frames that wait for their maps, so the first frame's own
map, arriving after that start, was judged by a later frame's height
(8 rows instead of 16) and set ``IN_ORDER`` at its look-ahead row 8. The
same pass took the reset's permit during the first frame, which the lapse
count reads as the first frame's own map, so frames that ended without
their passes were counted from the third frame only and the stream stayed
a map behind.

The first frame's map can begin only after that frame's last line. A line
end of the first frame (``reset_line_end``) now takes back a claim made
before it, and marks the reset's permit as used early when a row 0 has
taken it. A pass that begins in the first frame's vertical blanking still
claims the frame, as a map in step does.

Bench before the layouts
------------------------

``late_first`` now begins with such a pass: the first frame's stream
carries a whole map in that frame's order from 100 cycles after its start
(stream fault kind 2 on that frame). The group keeps its frames and its
late offer of the first frame's map. Errors of the ``recovery`` run:

================== ============== ============= ================== ==========
configuration      frames         release 1.11  order-check part   release
                                                alone              1.12
================== ============== ============= ================== ==========
base               244 to 254     51            36                 0
``lsl_fix``        272 to 282     51            --                 0
``lsl_f7``         249 to 259     40            --                 0
================== ============== ============= ================== ==========

On release 1.11 ``STATUS`` reads ``IN_ORDER`` before it is cleared
(0x13 against 0x11) and the last frames are dimmed from other maps. With
the order-check part alone ``IN_ORDER`` is gone, but frames 253 and 254
are dimmed from the map of the frame before last. A trial in which no pass
claimed the first frame at all, with the order check's part only, failed
``late_112`` as well (``s_axis took 51 look-ahead beats of frame 179 by
line 9 of frame 178, at most 50``). That failure was not traced; read
from the RTL, a first frame whose map in step claims nothing stays among
the waiting frames, so every later pass is judged by the height of the
frame before its own.

A probe outside the tree wrote the report's input shape as a case of its
own (one 3840 x 32 frame after a core reset, then 128 x 16 frames at the
same blanking rules, the early pass at 0, 100, 3,000 or 20,000 cycles and
the first frame's map offered 2,200 or 3,000 cycles after the second frame
start): 58 to 85 errors on release 1.11 and none on release 1.12. At the
report's 2,000 cycles the probe's frames, 2,297 cycles long with its own
logos, put row 8 where the map is not valid, and both releases passed.
With the offer at 1,000 cycles, before the second frame's last line, both
releases gave the same 8 errors, a case that the writer's catch-up
condition does not model (it prints a note).

Every configuration's bench (``make ci-bench-f7``, ``ci-bench-fix``,
``ci-bench-metal`` and the base's twelve runs) passed on the release 1.12
sources before the layouts.

Layouts and sign-offs
---------------------

============================================ ========= =================================
step                                         verdict   note
============================================ ========= =================================
base layout (8 threads), sign-off, digests   PASS      29 checks; digests recorded
base own checks, full-frame bench case       PASS
border layout (ECO), sign-off                PASS      30 checks; 0 cells moved or resized
border own checks, equivalence, fault run,   PASS
release 1.12 netlists
grade layout (4 threads), sign-off, checks   PASS      30 checks
low-power layout (4 threads), sign-off,      PASS      30 checks
checks, macro clocks
compact layout (4 threads), sign-off,        PASS      30 checks
checks, regions and spares
seven-row layout (4 threads), sign-off,      PASS      30 checks
checks, equivalence and fault run
fixes layout (ECO on the border change),     PASS      30 checks; 0 cells moved or resized
sign-off, checks, equivalence, cases
metal layout, first sign-off                 FAIL      routing: Min Area on M3, net
                                                       ``spare_regs_low`` at
                                                       (147.537, 26.652)
metal layout again (commit 298b393,          FAIL      routing check alone: two M2
first rule)                                            end-of-line markers between new
                                                       branches and base nets
metal layout again (commit f6908f3),         PASS      30 checks
sign-off, own checks, equivalence, fault
run, mask list, timing
hand-off views, fixes' hand-off views        PASS      after the metal revision's second
                                                       sign-off
trial top layout (4 threads), sign-off,      PASS      on the base's views of this run;
own checks, slice mutant, floorplan,                   30 checks
constraints, feed points, Pad rules, cut
spacing
block drop fed from the top, both levels,    PASS      the analyses read their drop
twice the bump pitch
top flat timing against the models           OPEN      listed: rst_n +101.9 ps,
                                                       reg_rst_n +98.0 ps at SS
top and block drop sum                       OPEN      listed: VSS 2.564% + 0.473%
                                                       = 3.037%
============================================ ========= =================================

The metal revision's wiring cuts each branch that served only lost pins
back to the rest of the tree. On this base it cut a branch of
``spare_regs_low`` back to a 3 nm M3 stub between a kept VIA23 and VIA34,
whose metal (0.000612 um2) is below the layer's minimum area of
0.000666 um2. A first rule kept every wire that led into such a landing
while the branch was walked; it kept 12 shapes instead of one, the
router's new branches then took other tracks, and two of them ended in the
M2 end-of-line keep-out of base nets (``_12976_`` and ``net1320``). The
rule that stands puts back, after the walk, only a removed wire whose kept
end would fall below its layer's minimum area: here the M3 wire from y
26.652 to 26.883 um. The router then reports no violation on the branches
and the sign-off passes.

Every whole sign-off ran with ``--record``, so its ``record`` check is not
applicable and the base counts 29 checks, every other configuration 30. The
trial top was laid out first on the base's views written alone after the
base's sign-off, and again by ``make top-gds`` after ``make handoff``
rewrote every view: the base's views were the same to the byte, and the
top's own checks ran again on the second layout, whose sign-off is the one
recorded. The cut spacing deck (``scripts/cut_spacing.sh``) was run by hand
on each block configuration's GDS and found no pair under the limit.

Figures
-------

The README's table holds every configuration's figures from this run.
Against release 1.11 (runs R38 and R39), at SS:

=============================== ====================== ======================
figure                          release 1.11           release 1.12 (R40)
=============================== ====================== ======================
base setup at SS, hold at FF    +26.2 ps, +13.0 ps     +26.9 ps, +17.6 ps
base cells synthesized, placed  32,453, 46,541         32,298, 45,976
base power, static drop         124.8 mW, 2.18%        124.6 mW, 2.18%
base clock slew at TT           57.4 ps                59.1 ps
grade setup, hold, slew         +14.4, +10.2, 54.7 ps  +19.0, +18.7, 54.0 ps
lsl_lp power, drop              63.5 mW, 1.15% (VDD)   63.4 mW, 1.02% (VSS)
lsl_compact slew, hold          49.0 ps, +16.3 ps      51.8 ps, +13.5 ps
lsl_f7 hold at FF, slew         +10.3 ps, 59.2 ps      +11.4 ps, 59.0 ps
lsl_fix setup at SS             +34.0 ps               +34.7 ps
lsl_fix cells added, removed    613, 233               555 and 376 repair, 74
trial top setup, hold           +28.1 ps, +8.9 ps      +70.6 ps, +9.5 ps
top and block drop sum (VSS)    3.039%                 3.037%
reset pins, models against      +136.9, +94.3 ps       +101.9, +98.0 ps
flat (SS)
base line / branch coverage     99.0% / 98.2%          99.0% / 98.2%
=============================== ====================== ======================

The base's worst clock slew, 59.1 ps at TT, is at a BUFx16f leaf that
drives both clock pins of ``u_resolver.u_remap``'s register file and 22
registers. The trial top's setup rose from +28.1 to +70.6 ps; its limiting
path was not compared with run R39's.

Not run: the release run from a fresh clone and an empty build folder. CI
ran on a clean clone (see the README).
