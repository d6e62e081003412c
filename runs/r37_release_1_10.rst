R37: release 1.10, every configuration laid out again
=====================================================

Run R37 laid out and signed off every configuration with the two map
reader mends of release 1.10 (an order error at a pass's first beat takes
its row 0; each pass is held to the height of its own frame). It ran in the
project's build folder on the machine's 15 cores with ``signoff`` 1.6d, as
the steps of ``make signoff`` run by scripts of their own: the whole
sign-offs one at a time (``signoff run CONFIG -j 8 --record``), and the
layouts, own checks, equivalence jobs and drop analyses beside them. Its
sources were commit b1a04f5 (RTL and bench) and 347bcb6 (digests); three
fixes followed during the run, each with its configuration done again.

Bench before the layouts
------------------------

Every configuration's bench (``make ci-bench``, ``ci-bench-grade``,
``-lp``, ``-metal``, ``-compact``, ``-top``, ``-f7``, ``-fix``: the
sign-off's lock, design and bench checks, and for the base coverage and
mutants) passed on b1a04f5. The new ``recovery`` groups were run on the
release 1.9 RTL with the same bench and cases:

================== ====================== ===============================
configuration      groups                 errors on the release 1.9 RTL
================== ====================== ===============================
base               old_shorter, head_lost 68 (frames 230 to 243)
``lsl_fix``        old_shorter, head_lost 68 (frames 258 to 271)
``lsl_f7``         old_taller, head_lost  72 (frames 230 to 248)
================== ====================== ===============================

On the base, ``old_shorter`` reads ``STATUS`` 0x12 (``IN_ORDER``) after
every new frame from the second on, and ``head_lost`` takes 81 look-ahead
beats of the sixth frame's pass before its frame starts (the pass is
discarded), then finds the frame undimmed and ``IN_UNDERRUN`` set. The base's
order gives no error on a taller old map (3840 x 32 to 128 x 16) at the
bench's timing, since its first misjudged beat comes after the third new
frame has underrun and cleared map-valid; ``lsl_f7``'s order gives none on
the shorter one. Each configuration's case writer therefore takes the
direction that its order shows (specification, Bench of ``lsl_fix``).

A first version of the bench bound the fault module into the testbench;
the sign-off's design check counts a bind as reaching inside the design,
so the bench runs now have their own top, ``lsl_bench`` (commit b1a04f5).

Layouts and sign-offs
---------------------

=========================================== ========= ==================================
step                                        verdict   note
=========================================== ========= ==================================
base layout (8 threads), digests recorded   PASS      commit 347bcb6
base sign-off                               PASS      29 checks, 1,222 s
base own checks, full-frame bench case      PASS
border layout (ECO), sign-off               PASS      30 checks; 0 cells moved or resized
border own checks, equivalence, fault run   PASS
grade layout (4 threads), sign-off, checks  PASS      30 checks
low-power layout (4 threads), sign-off,     PASS      30 checks
checks, macro clocks
metal layout, first sign-off                FAIL      routing (an M4 minimum-area
                                                      marker) and faults (a cell name)
metal layout again, sign-off, own checks,   PASS      commit ad46f2a; 30 checks
equivalence, fault run, mask list, timing
compact layout (4 threads), first sign-off  FAIL      clocks: 60.5 ps of slew at TT
compact layout again, sign-off, checks,     PASS      commit 3f887d4; 30 checks
regions and spares
seven-row layout (4 threads), sign-off,     PASS      30 checks
checks, equivalence and fault run
fixes layout (ECO on the border change),    PASS      30 checks; 0 cells moved or resized
sign-off, checks, equivalence, cases
release 1.10 netlists, base digests         PASS
hand-off views, fixes' hand-off views       PASS      after commit c40197a (below)
trial top layout (4 threads), sign-off,     PASS      on the views of this run; 30
own checks, slice mutant, floorplan,                  checks
constraints, feed points, Pad rules
block drop fed from the top, both levels,   PASS      the analyses read their drop
twice the bump pitch
top flat timing against the models          OPEN      listed: rst_n +95.2 ps,
                                                      reg_rst_n +93.0 ps at SS
top and block drop sum                      OPEN      listed: VSS 2.565% + 0.473%
                                                      = 3.038%
=========================================== ========= ==================================

The metal-only revision's wiring trim kept the frozen V4 and M5 of the ID
bit 1 net (``_13320_``), whose load moved to the new gate, with the M4
wire beside the V4; without the V3 that had widened it, that landing
missed M4's minimum area. A kept wire end that loses its via now keeps the
via's enclosure on that layer as a patch, the base's own shape. The fault
``base_cell_moved`` named a synthesis-numbered cell that the new base no
longer has; it now moves ``spare_regs_NOR2x1_0``, which the metal change
leaves unused. A routing and DRC check of the new metal layout passed
before its second sign-off.

The compact derivative's worst leaf carried both clock pins of a register
file, 50 fF of macro pins beside 20 registers on a BUFx16f, and read
60.5 ps at its farthest register (limit 60). The six such leaves were the
layout's worst six (52.6 to 60.5 ps), and every leaf with one macro pin
stayed under 38 ps. The derivative's own tree hook makes those drivers
BUFx24; placement was unchanged (the same database), and clocks, slack,
electrical and routing then read 52.7 ps, +30.9 ps, pass and pass before
the second sign-off.

The new compact hook, named ``flow/compact_*.tcl``, first counted as an
input of the base's floorplan, so a later step (``make compact-regions``)
laid the base out again from its floorplan. The base's final DEF came out
byte for byte the one that was signed off, but the hand-off step started
beside it failed, and the trial top was first laid out on the views of run
R36 and failed its ``levels`` check. The compact hooks are now left out of
the base's inputs as the other configurations' hooks are (commit c40197a),
the base GDS and the ECO results were marked current after every signed-off
input was checked against its sign-off's recorded SHA-256 (all 404 inputs
of the eight sign-offs equal), and the hand-off views and the trial top
were made again.

Figures
-------

The README's table holds every configuration's figures from this run.
Against release 1.9 (run R36), at SS:

=============================== ====================== ======================
figure                          release 1.9 (R36)      release 1.10 (R37)
=============================== ====================== ======================
base setup at SS, hold at FF    +31.0 ps, +7.1 ps      +37.5 ps, +8.3 ps
base cells synthesized, placed  32,580, 41,565         33,067, 42,470
base power, static drop         124.4 mW, 2.18%        124.5 mW, 2.18%
base clock slew at TT           55.6 ps                57.3 ps
grade setup, hold, slew         +26.8, +4.4, 59.8 ps   +25.1, +9.8, 52.1 ps
lsl_lp power, drop              63.5 mW, 0.89%         63.4 mW, 0.85%
lsl_compact slew, hold          57.6 ps, +9.0 ps       52.7 ps, +18.9 ps
lsl_f7 hold at FF, drop         +0.4 ps, 2.18%         +2.1 ps, 2.41% (VSS)
lsl_fix setup at SS             +30.9 ps               +22.4 ps
lsl_fix cells added, removed    645, 197               345, 102
top and block drop sum (VSS)    3.036%                 3.038%
reset pins, models against      +169.1, +128.4 ps      +95.2, +93.0 ps
flat (SS)
base line / branch coverage     99.2% / 98.3%          98.8% / 97.7%
=============================== ====================== ======================

Coverage fell because the order check's second run of waiting heights and
its overflow are reached by no bench run (listed in the README's Open).
``lsl_fix``'s cells added count the patch's 250, the 38 buffers and the
57 cells of its timing repair.

Not run: the release run from a fresh clone and an empty build folder. CI
ran on clean clones (commit 347bcb6, and the final commit, see the
README).
