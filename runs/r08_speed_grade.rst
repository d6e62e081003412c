R08: the 1.2 GHz grade from the released RTL
============================================

R08 is the first layout of the speed grade ``lsl_fast``, at commit 2905a54:
the released RTL synthesized against the grade's function-mode constraints
(``clk`` at 833.33 ps) and laid out by the base's flow, floorplan, pins and
grid in ``build/fast`` (``make fast-gds``, 3 minutes on 8 threads), then one
whole sign-off run of ``signoff/lsl_fast.toml``.

The question
------------

The plan counted the endpoints that the release layout would fail at
1.2 GHz and proposed a pipeline change for each of five families. The
release layout (run R07) was timed with the grade's constraints first, with the
project's family report (``make families`` reads a routed database, its
SPEF and the slow libraries and counts setup endpoints below a bound):

::

    endpoints below 0.0 ps: 392
    family edge            21  worst   -52.2 ps  u_front.u_edge.u_sobel_right.gradient_y[10]$_DFF_P_/D
    family gain            63  worst   -60.0 ps  u_gain.vo_rgb[29]$_SDFF_PP0_/D
    family labeler         58  worst   -59.9 ps  u_labeler.lab_label[6]$_SDFF_PP0_/D
    family map_streams      2  worst   -11.2 ps  u_map_in.u_ahead.head_ptr[3]$_SDFFE_PP0P_/D
    family merge_queue    175  worst   -39.4 ps  u_labeler.u_queue.rep[6][2]$_DFFE_PP_/D
    family resolver         1  worst   -43.0 ps  u_resolver.free_index[0]$_DFF_P_/D
    family statistics      72  worst   -62.8 ps  u_stats.u_stats0.u_macro/wdata_in[29]

That layout was sized and buffered for 941 ps, and its synthesis and repair
stopped once that was met. Before any pipeline change, synthesis
and the flow's repair were run against 833 ps.

Result
------

The grade's own layout has no setup endpoint below 0 in the same report
(worst +23.5 ps, on the output stream), and every family has room left:

=================== ============= ============= ===============
family              R07 at 833 ps R08           R08 worst slack
=================== ============= ============= ===============
merge queue         175           0             +47.5 ps
statistics          72            0             +35.0 ps
labeler decision    58            0             +56.3 ps
gain                63            0             +38.1 ps
edge                21            0             +33.4 ps
map streams         2             0             +23.5 ps
resolver            1             0             +43.9 ps
=================== ============= ============= ===============

At placement, with ideal clocks, scan, clock gates, OCV and uncertainty in,
only the ``scan_out`` ports were below 0 (-57.4 ps), which the clock tree
then brought in. The cost was small: 40,699 cells placed against the
base's 40,817, the same 59% utilization, and 5.8% SLVT cells by count.
The whole sign-off run gave:

::

    PASS  slack        42 of 42 items passed
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for lsl_fast: run once with --record, and commit it
    figures: ... power_mw=136.68 period_ns=0.83333 setup_slack_ns=0.026487 hold_slack_ns=0.007133 ...
    SIGNOFF FAIL lsl_fast (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Setup +26.5 ps at SS (``m_axis_tready`` into the map writer), hold +7.1 ps
at FF, clock slew 59.3 ps at TT against 60, static IR drop 2.80%
(19.6 mV), 136.7 mW (estimate). The only failure is the record, which a
configuration has only after a run with ``--record`` (run R09).

Decision
--------

The grade keeps the released RTL. The block's worst path is a stream input,
which none of the planned changes touches, and each change would move phases
that the bench and the specification fix. The changes are described in the
specification (Speed grade) as not built. Not done in R08: no own checks of
the grade ran (they run in ``make signoff`` from R09 on), and its hand-off
views were not built.
