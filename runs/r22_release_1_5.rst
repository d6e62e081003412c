R22: release 1.5
================

Run R22 was ``make signoff SIGNOFF_FLAGS=--release`` on a checkout of
commit f39fa3f, whose design, constraints and scripts are those of commit
c6d7ca7 (the commits between change documents, records and the H5
equivalence job only), with an empty build folder, on 15 cores and
``signoff`` 1.6d. It took 6,411 s (107 minutes) and ended with make's exit
status 2, on the trial top's sign-off alone. The verdicts:

::

    PASS  base sign-off                        535 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  border sign-off                      531 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  border equivalence                    12 s  eqcheck exit 0, 10 s
    PASS  border equivalence fault run          90 s  eqcheck exit 1, 88 s
    PASS  release 1.0 netlists unchanged         2 s  build/eco/synth/lsl.v: OK
    PASS  grade sign-off                       541 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  low-power sign-off                   710 s  SIGNOFF PASS lsl_lp: 31 passed; not applicable: antenna, reb
    PASS  base layout digests                   35 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  metal sign-off                       786 s  SIGNOFF PASS lsl_metal: 31 passed; not applicable: antenna,
    PASS  metal mask list                       82 s  PASS mask list: 6 of the 7 open masks differ (V1, M2, V2, M3
    PASS  compact sign-off                     642 s  SIGNOFF PASS lsl_compact: 31 passed; not applicable: antenna
    PASS  hand-off views from sign-off parasitics   207 s
    PASS  top layout                            70 s
    FAIL  top sign-off                         530 s  SIGNOFF FAIL lsl_top (not signed off): 29 passed; failed: po
    PASS  top own checks                         5 s  held in reset: 34 clk and 18 reg_clk samples; resets in traf
    PASS  top floorplan and constraints         32 s  PASS floorplan and scan
    OPEN  top flat timing against the models    14 s
    PASS  block drop fed at its strap ends     383 s  SIGNOFF PARTIAL lsl_strap_ends (not signed off): 0 passed; o
    OPEN  top and block drop sum                 0 s  DROP SUM FAIL

The other 22 verdicts, every configuration's own checks, the full-frame
bench case, the layouts, the metal equivalence job and its fault run and
the compact derivative's checks, passed. Every sign-off's record check
passed, so each configuration's figures equal its recorded ones, and the
six released configurations are signed off as in release 1.4.

The trial top is not signed off. Its power and drop checks stop as in run
R21, under ``signoff`` 1.6d as under the earlier version::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The locked limits give the memories' power for the top, and at the top the
memories lie inside the hardened block, whose power the sign-off takes
from the block's own run. The rows stay in ``tb/pending`` with reasons
that start with 'tool:', and ``--release`` counts them as failures, as it
must. The other 29 checks passed, levels, lvs and drc among them, and the
top's figures equal run R21's.

The block's drop fed at its 42 strap ends read 7.85% (55.0 mV) on VDD and
8.06% (56.4 mV) on VSS, as in run R21; the step only measures, and its
'SIGNOFF PARTIAL' is the open drop. The drop sum then fails (listed open),
and also because the top's own drop has no figure.

Flat timing read the same differences as run R21 in function mode (rst_n
+169.1 ps and reg_rst_n +97.6 ps of setup at SS; scan_in[11] +10.0 ps of
hold at TT and +8.2 ps at FF). In shift mode flat it found no negative
slack; its worst hold was +25.3 ps at FF (``scan_in[8]``), where the R21
record gives +27.6 ps for that figure.

CI
--

``.ci/run`` on clean clones with an empty environment passed in 1,312 s at
commit c6d7ca7 and in 1,363 s at commit f39fa3f on the machine before
this one, each beside an earlier release run of commit c6d7ca7 that the
machine's replacement cut off (no verdict of it is kept), and in 1,005 s
at commit f39fa3f alone there. On this machine, after run R22 and alone,
commit 1177f63 passed in 1,296 s (21.6 minutes).

After the release run
---------------------

The trial top's flat timing was read path by path for the resets. Three
findings and one fix:

* The flat timing script took the first path that the timer listed
  through each of the block's pins as the worst. The timer lists paths
  group by group, and a reset's paths fall into several groups, so a
  worse one was missed: ``reg_rst_n`` read +1,947.84 ps flat at SS where
  its worst path gives +1,917.09 ps. The script now sorts by slack (design
  review, T13). On the released top it reads, model slack less flat
  slack: ``rst_n`` +169.1 ps and ``reg_rst_n`` +128.4 ps at SS, +110.3 and
  +87.0 ps at TT; ``scan_in[11]`` hold +10.0 ps at TT and +8.2 ps at FF;
  every other pin as before. Shift mode: no negative slack.
* The resets' difference is the bound. The block bounds each reset by a
  maximum delay of one period that ignores clock latency, and its model
  turns that into a setup arc at the pin that counts the block's inner
  clock latency (``library setup time`` -80.4 ps at ``rst_n`` against
  ``reg_clk``, where the flat path has a 30 ps recovery time and ignores
  the block's ``reg_clk`` tree, about 94 ps from its pin to the
  synchronizer at SS). The largest flat path of
  ``rst_n`` is the crossing into the register port's copy of the core
  reset, a synchronizer in ``reg_clk`` inside the block.
* On a trial layout of the top, three other bounds of the resets were
  timed both ways. Recovery checks from the mean arrival, as at the other
  ports, with only the crossing of ``rst_n`` into ``reg_clk`` bounded by a
  maximum delay that counts latency: the views agreed within 0.5 ps at
  every corner. The sign-off's constrained check failed that layout
  (``port_hold``: an asynchronous input with its hold cut needs a maximum
  delay), so its run was stopped. A maximum delay that counts latency on
  every reset path: 118.6 and 115.4 ps of difference at SS. With no bound
  at all, the crossing failed flat by 771 ps, timed as a cross-clock path
  against the ``reg_clk`` edge at the same instant as the launch. The released bounds stay, and
  the difference stays open (``tb/pending``); the chip times the resets
  flat.
