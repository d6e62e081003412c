R10: power of the release, and the first low-power layout
==========================================================

R10 measures where the release's power goes and lays out and signs off the
low-power revision ``lsl_lp`` for the first time (commit 4d17750, 8 flow
threads). The release figures come from the sign-off's power check alone
(``signoff run signoff/lsl.toml --only power``) on the base rebuilt from
the released sources, whose layout and power equal release 1.0's.

Where the power goes
--------------------

``make power-breakdown`` reads the sign-off's ``power/instances.tsv``:

=============================== ========== ==========
part (mW)                       release    lsl_lp
=============================== ========== ==========
macro clock pins                62.84      1.95
macro leakage                   2.06       2.06
macro figures of the limits     49.00      49.00
clock tree                      4.18       3.83
memory wrapper cells            2.73       2.76
``u_gain``                      1.73       1.73
``u_map_in``                    1.35       1.35
``u_front``                     1.20       1.20
other units and cells           1.80       1.78
total                           126.89     65.66
=============================== ========== ==========

Each single-port macro's clock pin cost 2.86 mW and each register file's
two pins 5.71 mW, in every cycle. ``make duty`` and ``make lp-duty`` count
the cycles of the workload run (194,263) in which each pin's select is
high. The shares are the same in both, 0.2% to 12.6% a pin and 3.1% of all
pin cycles, because the statistics banks' early write select equals their
write enable when no entry saturates, as in this run. In the release every
pin toggles in 100% of the cycles; in ``lsl_lp`` each toggles only in its
share, and the clock pins fall from 62.84 to 1.95 mW, within 0.01 mW of the
1.94 mW that the shares predict.

Register bits behind a clock gate (``make gating-share``): 2,632 of 8,836
(29.8%) in both. Macro clock pins behind a gate: 0 of 22 in the release,
22 of 22 in ``lsl_lp``.

The tree to the gates
---------------------

The first tree joined each gate one level above its wrapper's leaf but left
the gates where global placement had put them. The four statistics banks'
write gates, whose enable comes from the unit's pipeline, stood some way from
their macros and drove the pin over a long wire::

    u_stats.u_stats3.u_macro   wclk   393.9 ps   slew 207.6 ps   +69.0 ps against its wrapper (SS)
    u_stats.u_stats1.u_macro   wclk   379.9 ps   slew 173.7 ps   +56.1 ps

The pre-tree hook now moves every gate to 3.5 um outside its macro edge,
level with the clock pin, and the legalizer after the tree finds its site.
The enable has the whole cycle to travel. On the next tree no pin had more
than 47 ps of slew at SS, and each was within -3 to +12 ps of its wrapper's
flops. On the routed layout (``make macro-clocks STAGE=6_final``, the
flow's extraction, one corner at a time):

======================== ============== ============== ==============
figure                   release        lsl_lp         corner
======================== ============== ============== ==============
pin against wrapper mean -2.4 to +20.1  -2.4 to +11.1  SS
                         -0.4 to +13.3  -5.7 to +4.4   FF
largest pin slew         65.4 ps        43.6 ps        SS
                         49.1 ps        29.0 ps        TT
labeler decision setup   +47.9 ps       +62.0 ps       SS
macro input hold         +14.4 ps       +14.4 ps       FF
======================== ============== ============== ==============

In the release the union-find table and the statistics banks hung on leaf
nets that their 25 fF loads slowed, so their pins were clocked up to 20 ps
after their wrappers' flops. The gates stand in for the leaf buffers and
clock them with the flops, which is why the labeler decision gained 14 ps.
The labeler decision family's worst slack at placement is +49.0 ps
(release +71.8 ps), by ``make lp-families STAGE=3_place``.

Sign-off
--------

``signoff run signoff/lsl_lp.toml`` passed 30 checks and failed only
``record``, as a new configuration must before its first ``--record``
run::

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lsl_lp: run once with --record, and commit it
    figures: ... power_mw=65.656 ... setup_slack_ns=0.022587 hold_slack_ns=0.008599

=============================== ============ ============
figure                          release      lsl_lp
=============================== ============ ============
setup at SS                     +45.8 ps     +22.6 ps
hold at FF                      +8.8 ps      +8.6 ps
shift setup at SS               +4,330 ps    +4,312 ps
static IR drop                  2.49%        1.12%
clock slew at TT                57.7 ps      31.0 ps
clock skew, port skew           28.1, 17.1   30.2, 18.1
cells synthesized, placed       32,264,      31,891,
                                40,817       40,433
SLVT share placed               6.2%         5.0%
utilization placed, final       57.2%, 59.0% 57.1%, 58.9%
line and branch coverage        99.2, 98.0%  99.2, 98.0%
mutants killed                  96.7%        96.7%
=============================== ============ ============

The worst setup path is a stream input, ``s_axis_tvalid`` into the map
reader's pin buffer, as in the grade. The worst hold is a scan input's SI
pin, as in the base. The surviving mutant is the base's (flatten write-mask
bit 12). The sign-off set 19 mutants aside by rule, among them those that
change only a macro's idle pins. The revision's own checks passed (16
chains shift, no unknown control output after reset, all 16 macros in the
base's places), as did its floorplan and constraint checks.

Not done
--------

The wrappers' pin registers stay on the free clock (2.76 mW with the
gates), because the goal is met by 24 mW without them. The border change is
not carried onto ``lsl_lp``.
