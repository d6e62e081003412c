R11: the revision's tree after its review, and four configurations recorded
===========================================================================

The reading of R10's tree (review rows K1 to K4) found it sound in timing
but fragile, and showed that the 22 gate clock inputs, joined straight to
nine nets of the balanced tree, had made those nets' leaves late. R11
carries the fixes and is then ``make signoff SIGNOFF_FLAGS=--record`` at
commit 8250bf2, on a fresh clone beside the project with an empty build
folder and 8 flow threads.

The tree to the gates
---------------------

A gate's clock input loads 5.9 fF, about nine leaf buffers. With four gates
on ``clknet_5_9__f_clk`` and ``clknet_5_24__f_clk``, the leaves under them
came up to 26 ps late at SS, the map reader's stream input registers under
``clknet_5_9__f_clk`` moved 20 ps from the mean arrival, and hold repair put
233 buffers on the stream input cone (124 in the base). The worst setup
path of R10, +22.6 ps, ran from ``s_axis_tvalid`` into that reader.

First each loaded net's driver was made larger until its leaves were back on
time. Even at BUFx24 they stayed 4 to 17 ps late, because the net now also
reached out to the macro edges::

    Driver clkbuf_5_9__f_clk BUFx16f_ASAP7_75t_R to BUFx24_ASAP7_75t_R: leaf arrival 253.0 ps before the join, 270.5 ps after
    Driver clkbuf_5_24__f_clk BUFx16f_ASAP7_75t_R to BUFx24_ASAP7_75t_R: leaf arrival 253.8 ps before the join, 269.6 ps after

So the gates of each net now get a copy of the net's driver, fed from the
net above it, placed among them and sized from BUFx4 to BUFx24 to clock
them with the leaf buffer beside them. The nine copies came within 0.3 to
2.3 ps of their leaves::

    Gate buffer clkbuf_5_9__f_clk_macro BUFx12f_ASAP7_75t_R for 4 gates, 0.3 ps from leaf clkbuf_leaf_167_clk
    Gate buffer clkbuf_5_24__f_clk_macro BUFx12f_ASAP7_75t_R for 4 gates, 2.3 ps from leaf clkbuf_leaf_380_clk

The hooks now stop instead of going on where the netlist or the tree has a
shape that they do not expect (K1). A buffer put between
``u_label_row0``'s gate and its macro, in a copy of the placed database,
stops the pre-tree hook::

    Error: ... u_labeler.u_label_row0.u_macro/clk is not driven alone by a clock gate on a clock port's net

The macro clock report is now a check (K3) and runs in ``make signoff``. A
copy of the tree database with an ICGx1 in place of ``u_uf_table``'s read
gate fails it::

    u_labeler.u_uf_table.u_macro         rclk     315.0   182.3    17.0 ...    92.6
    FAIL u_labeler.u_uf_table.u_macro/rclk: clock slew over 60.0 ps
    FAIL u_labeler.u_uf_table.u_macro/rclk: clocked 92.6 ps from its wrapper's mean
    macro input hold worst -13.6 ps at u_labeler.u_uf_table.u_macro/raddr_in[2], 8 of 1886 pins below 0
    Error: macro_clock_report.tcl, 145 3 macro clock faults at TT

The family report (K4) propagates the clocks from the tree stage on.

Four configurations recorded
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` took 2,456 s (41 minutes) on 15
cores and printed:

::

    PASS  base sign-off                        485 s  SIGNOFF PASS lsl: 29 passed; not applicable: frozen, antenna
    PASS  base own checks                        5 s  PASS reset_xcheck
    PASS  base full-frame bench case            52 s  persist_full BENCH PASS    41.4 s
    PASS  border layout                         65 s
    PASS  border sign-off                      470 s  SIGNOFF PASS lsl_eco: 30 passed
    PASS  border own checks                      5 s  PASS macro_freeze
    PASS  border equivalence                    10 s  equivalent, 8 s
    PASS  border equivalence fault run          66 s  unequal, 65 s
    PASS  release 1.0 netlists unchanged         1 s  build/eco/synth/lsl.v: OK
    PASS  grade layout                          96 s
    PASS  grade sign-off                       440 s  SIGNOFF PASS lsl_fast: 30 passed
    PASS  grade own checks                       7 s  PASS macro_freeze
    PASS  grade floorplan and constraints       47 s  PASS constraints of lsl_shift.sdc
    PASS  low-power layout                     100 s
    PASS  low-power sign-off                   462 s  SIGNOFF PASS lsl_lp: 30 passed
    PASS  low-power own checks                   7 s  PASS macro_freeze
    PASS  low-power floorplan and constraints   47 s  PASS constraints of lsl_shift.sdc
    PASS  low-power macro clocks                 7 s  PASS macro clocks at FF

The run added the sixteen rows of ``lsl_lp`` to ``runs/signoff.csv``. The
base, border and grade rows did not change, and their figures equal R09's.
The revision's layout in this run is the same DEF as the one that the
layout of the fixed hooks gave in the project's own build folder, where
the figures below were first read.

=============================== ============ ============ ============
figure                          release      lsl_lp R10   lsl_lp R11
=============================== ============ ============ ============
power at the workload run       126.9 mW     65.66 mW     65.72 mW
macro clock pins                62.84 mW     1.95 mW      1.95 mW
clock tree                      4.18 mW      3.83 mW      3.90 mW
setup at SS                     +45.8 ps     +22.6 ps     +37.2 ps
hold at FF                      +8.8 ps      +8.6 ps      +11.2 ps
static IR drop                  2.49%        1.12%        1.01%
clock slew at TT                57.7 ps      31.0 ps      29.3 ps
clock skew, port skew           28.1, 17.1   30.2, 18.1   26.5, 15.6
pins against wrapper mean       -2.4 to      -5.7 to      -7.0 to
(SS to FF)                      +20.1 ps     +11.1 ps     +9.9 ps
largest gate clock input slew   --           55.4 ps      27.4 ps
at TT
labeler decision setup at SS    +47.9 ps     +62.0 ps     +69.3 ps
(from the union-find read)
macro input hold at FF          +14.4 ps     +14.4 ps     +17.0 ps
cells placed                    40,817       40,433       40,344
SLVT share placed               6.2%         5.0%         5.0%
=============================== ============ ============ ============

The worst setup path is still a stream input (``s_axis_tvalid`` into the
map reader's pin buffer), now with 14.6 ps more, and the worst hold path
is a scan input's SI pin into the labeler's flags. The labeler decision
and macro input figures come from ``make macro-clocks STAGE=6_final`` on
the flow's extraction, one corner at a time, since the sign-off reports
only the worst path of each check. Line and branch coverage (99.2%,
98.0%) and the mutant score (96.7%, the base's survivor) are R10's.

Not done
--------

The three faults of K1 were each tried once against the old hooks by the
reading; against the new hooks only the first (a buffer behind a gate)
was tried. The wrappers' pin registers stay on the free clock, and the
border change is not carried onto ``lsl_lp``.
