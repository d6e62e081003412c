R38: release 1.11, every configuration laid out again
=====================================================

Run R38 laid out and signed off every configuration with the two map
reader mends of release 1.11 (every frame that ends without its pass while
the source is behind is counted; the first frame after a core reset joins
the frames that wait for their maps). It ran in the project's build folder
on the machine's 15 cores with ``signoff`` 1.6d, as the steps of ``make
signoff`` run by scripts of their own: the whole sign-offs one at a time
(``signoff run CONFIG -j 8 --record``), and the layouts, own checks,
equivalence jobs and drop analyses beside them. Its sources were commits
39392e9 (RTL), 4eafa45 and c6289da (bench and case writer), fd04167 and
f0c194c (digests), a075328 (hold margin) and 83beaa8 (the grade's leaf
drivers).

Bench before the layouts
------------------------

Every configuration's bench (``make ci-bench``, ``ci-bench-grade``,
``-lp``, ``-metal``, ``-compact``, ``-top``, ``-f7``, ``-fix``: the
sign-off's lock, design and bench checks, and for the base coverage and
mutants) passed on the release 1.11 sources. The new group ``late_first``
was run on the release 1.10 RTL with the same bench and cases, and on each
mend alone (the other left out), in the base and ``lsl_f7`` (the patched
copy of commit f62729a's RTL, bench files of this run):

================== ============== ============ ============ ================
configuration      frames         release 1.10 lapse mend  order-check mend
                                               alone        alone
================== ============== ============ ============ ================
base               244 to 254     51           26           36
``lsl_fix``        272 to 282     51           --           --
``lsl_f7``         249 to 259     40           26           36
================== ============== ============ ============ ================

With the lapse mend alone, ``STATUS`` reads ``IN_ORDER`` before it is
cleared (0x13 against 0x11 after the seventh new frame) and map-valid is
lost, since the first frame's map, claimed by the second frame, breaks at
its look-ahead row 8, which the writer places in a vertical blanking where
the map is valid. With the order-check mend alone, new frames 9 and 10 are
dimmed from the map of the frame before last. The group's old frame is
2560 x 32 in the base and ``lsl_fix`` and 2688 x 32 in ``lsl_f7``, the
first width of the writer's list that puts both the offer and the row at
the new height in vertical blankings and catches up clear of the
condition's edge in ``lsl_f7``'s order.

Base coverage rose to 99.0% of lines and 98.2%
of branches: ``late_first`` opens the order check's second run of waiting
heights; a frame joining that run and the overflow to an unknown height
are still reached by no run.

Layouts and sign-offs
---------------------

=========================================== ========= ==================================
step                                        verdict   note
=========================================== ========= ==================================
base layout (8 threads), first sign-off     FAIL      slack: hold at FF -1.9 ps at
                                                      ``scan_in[10]`` into
                                                      ``u_regs.core_rdata[27]/SI``
base layout again (hold margin 25 ps),      PASS      commit a075328; 29 checks
sign-off, digests recorded
base own checks, full-frame bench case      PASS
border layout (ECO), sign-off               PASS      30 checks; 0 cells moved or resized
border own checks, equivalence, fault run   PASS
grade layout (4 threads), first sign-off    FAIL      clocks: 60.2 ps of slew at TT
grade layout again, sign-off, checks        PASS      commit 83beaa8; 30 checks
low-power layout (4 threads), sign-off,     PASS      30 checks
checks, macro clocks
metal layout, sign-off, own checks,         PASS      30 checks
equivalence, fault run, mask list, timing
compact layout (4 threads), sign-off,       PASS      30 checks
checks, regions and spares
seven-row layout (4 threads), sign-off,     PASS      30 checks
checks, equivalence and fault run
fixes layout (ECO on the border change),    PASS      30 checks; 0 cells moved or resized
sign-off, checks, equivalence, cases
release 1.11 netlists, base digests,        PASS
compact netlist
hand-off views, fixes' hand-off views       PASS      after the grade's second sign-off
trial top layout (4 threads), sign-off,     PASS      on the base's views of this run;
own checks, slice mutant, floorplan,                  30 checks
constraints, feed points, Pad rules
block drop fed from the top, both levels,   PASS      the analyses read their drop
twice the bump pitch
top flat timing against the models          OPEN      listed: rst_n +136.9 ps,
                                                      reg_rst_n +94.3 ps at SS
top and block drop sum                      OPEN      listed: VSS 2.564% + 0.474%
                                                      = 3.039%
=========================================== ========= ==================================

The base's first sign-off failed one slack item: hold at FF of -1.9 ps from
``scan_in[10]`` into ``u_regs.core_rdata[27]/SI``, the head of a scan chain.
The capture flop's leaf arrives 24 ps after the input delay's reference
register, and the two hold buffers that the flow had put there gave
28.5 ps, enough for the flow's estimate with its 15 ps margin but not on
the extracted wires. It is the case that ``lsl_compact`` met at
``scan_in[12]`` in run R36 (extracted hold up to 17 ps below the
estimate), which 25 ps of margin cured there, so every configuration on
the base's flow rules now repairs hold with 25 ps (commit a075328). A
sign-off slack check of the base laid out again read +26.2 ps of setup and
+13.0 ps of hold before its whole sign-off. The base placed 46,541 cells,
10,392 of them hold buffers (42,470 cells in run R37). The border change,
``lsl_fix``, ``lsl_metal`` and the derivatives were laid out after that
change (the first pass of the border change, ``lsl_fix`` and the
derivatives was stopped, and the border change's first sign-off with it).

The grade's first sign-off failed clocks: 60.2 ps of slew at TT (limit 60)
at ``u_front.u_edge.col_s2[2]``, on a BUFx16f leaf that carries
``u_stats.u_stats1``'s ``rclk`` and ``wclk`` (50 fF) beside 19 registers.
The grade now sources the compact derivative's tree hook, which makes
BUFx24 of the six such leaves (commit 83beaa8). Laid out again, the
grade's clocks and slack checks passed (54.7 ps, setup +14.4 ps, hold
+10.2 ps) before its whole sign-off, which ran after the trial top's. The
base's worst leaf is of the same kind (57.4 ps at ``u_labeler``'s
union-find table) and ``lsl_f7`` reads 59.2 ps at ``u_map_in``'s pin
buffer; neither was changed.

Figures
-------

The README's table holds every configuration's figures from this run.
Against release 1.10 (run R37), at SS:

=============================== ====================== ======================
figure                          release 1.10 (R37)     release 1.11 (R38)
=============================== ====================== ======================
base setup at SS, hold at FF    +37.5 ps, +8.3 ps      +26.2 ps, +13.0 ps
base cells synthesized, placed  33,067, 42,470         32,453, 46,541
base power, static drop         124.5 mW, 2.18%        124.8 mW, 2.18%
base clock slew at TT           57.3 ps                57.4 ps
grade setup, hold, slew         +25.1, +9.8, 52.1 ps   +14.4, +10.2, 54.7 ps
lsl_lp power, drop              63.4 mW, 0.85%         63.5 mW, 1.15% (VDD)
lsl_compact slew, hold          52.7 ps, +18.9 ps      49.0 ps, +16.3 ps
lsl_f7 hold at FF, slew         +2.1 ps, 57.5 ps       +10.3 ps, 59.2 ps
lsl_fix setup at SS             +22.4 ps               +34.0 ps
lsl_fix cells added, removed    345, 102               613, 233
top and block drop sum (VSS)    3.038%                 3.039%
reset pins, models against      +95.2, +93.0 ps        +136.9, +94.3 ps
flat (SS)
base line / branch coverage     98.8% / 97.7%          99.0% / 98.2%
=============================== ====================== ======================

Not run: the release run from a fresh clone and an empty build folder. CI
ran on clean clones (see the README).
