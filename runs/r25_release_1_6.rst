R25: release 1.6
================

Run R25 was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit d794d2a, whose design, constraints and scripts are those of commit
92f569b (the commits between change documents and records only), with an
empty build folder beside the project's locked limits, on 15 cores and
``signoff`` 1.6d. It took 6,946 s (116 minutes) and ended with make's exit
status 0. All seven configurations are in SIGNOFF PASS under the release
bars, and every own check passes but the flat timing of the resets, which
``tb/pending`` lists. The verdicts:

::

    PASS  base sign-off                        525 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  base own checks                        7 s  expected ID 4c534c01 CONTROL 00000000
    PASS  base full-frame bench case            55 s  persist_full BENCH PASS    41.8 s
    PASS  border layout                         73 s  cp /work/release-r25/build/eco/orfs/results/asap7/lsl/base/6
    PASS  border sign-off                      518 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  border own checks                      7 s  PASS macro_freeze
    PASS  border equivalence                    10 s  eqcheck exit 0, 8 s
    PASS  border equivalence fault run          84 s  eqcheck exit 1, 82 s
    PASS  release 1.0 netlists unchanged         2 s  build/eco/synth/lsl.v: OK
    PASS  grade layout                         125 s  cp /work/release-r25/build/fast/flow/orfs/results/asap7/lsl/
    PASS  grade sign-off                       487 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  grade own checks                       7 s  PASS macro_freeze
    PASS  grade floorplan and constraints       50 s  PASS constraints of lsl_shift.sdc
    PASS  low-power layout                     117 s  cp /work/release-r25/build/lp/flow/orfs/results/asap7/lsl/ba
    PASS  low-power sign-off                   503 s  SIGNOFF PASS lsl_lp: 31 passed; not applicable: antenna, reb
    PASS  low-power own checks                   8 s  PASS macro_freeze
    PASS  low-power floorplan and constraints    54 s  PASS constraints of lsl_shift.sdc
    PASS  low-power macro clocks                12 s  PASS macro clocks at FF
    PASS  base layout digests                   31 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  metal layout                         101 s  	|| (tail -30 /work/release-r25/build/metal/synth/synth.log;
    PASS  metal sign-off                       690 s  SIGNOFF PASS lsl_metal: 31 passed; not applicable: antenna, 
    PASS  metal own checks                       7 s  PASS macro_freeze
    PASS  metal floorplan and constraints       63 s  PASS constraints of lsl_shift.sdc
    PASS  metal equivalence                     13 s  eqcheck exit 0, 10 s
    PASS  metal equivalence fault run           81 s  eqcheck exit 1, 79 s
    PASS  metal mask list                       75 s  PASS mask list: 6 of the 7 open masks differ (V1, M2, V2, M3
    PASS  metal timing against the base         48 s  metal_shift_SS.log:endpoint u_regs.core_rdata[1]$_DFFE_PP_/D
    PASS  compact netlist is release 1.0's       2 s  build/flow/synth/lsl.v: OK
    PASS  compact layout                        80 s  cp /work/release-r25/build/compact/flow/orfs/results/asap7/l
    PASS  compact sign-off                     572 s  SIGNOFF PASS lsl_compact: 31 passed; not applicable: antenna
    PASS  compact own checks                     8 s  expected ID 4c534c01 CONTROL 00000000
    PASS  compact floorplan and constraints     96 s  PASS floorplan and scan
    PASS  compact regions and spares            34 s  regs        136.0,    9.2   140.2,    9.9      4.3  (35 cell
    PASS  hand-off views from sign-off parasitics   233 s  -rw-r--r-- 1 root root     4469 Dec 24 09:13 lsl_shift.sdc
    PASS  top layout                            73 s  cp /work/release-r25/build/top/orfs/results/asap7/lsl_top/ba
    PASS  top sign-off                         624 s  SIGNOFF PASS lsl_top: 31 passed; not applicable: frozen, ant
    PASS  top own checks                         6 s  held in reset: 34 clk and 18 reg_clk samples; resets in traf
    PASS  top floorplan and constraints         36 s  PASS floorplan and scan
    OPEN  top flat timing against the models    18 s  make[1]: *** [tools/top_ci.mk:24: top-flat-timing] Error 1
    PASS  top feed points current                9 s  PASS feed points: the committed bumps and block feed match t
    PASS  top Pad rules                          5 s  PASS Pad rules: width, spacing and density
    PASS  block drop fed from the top          407 s  SIGNOFF PARTIAL lsl_top_feed (not signed off): 1 passed; not
    PASS  both levels in one drop analysis     430 s  SIGNOFF PARTIAL lsl_flat_drop (not signed off): 1 passed; no
    PASS  drop at twice the bump pitch         475 s  PASS doubled pitch: both runs read their drop
    PASS  top and block drop sum                 0 s  DROP SUM PASS

The drop sum, from ``build/logs/top_and_block_drop_sum.log``:

::

    rail    block %    top %    sum %   sum mV  limit 3% (block share 2.5%)
    VDD      2.3361   0.3359   2.6720     18.8  pass
    VSS      2.4896   0.3906   2.8802     20.1  pass
    VDD    top at twice the bump pitch 0.6499% (4.5 mV) against 0.3359%: larger
    VSS    top at twice the bump pitch 0.8337% (5.8 mV) against 0.3906%: larger
    VDD    both levels in one analysis 2.5670% (18.0 mV): pass; at twice the pitch 2.8644% larger
    VSS    both levels in one analysis 2.6893% (18.8 mV): pass; at twice the pitch 3.0030% larger
    DROP SUM PASS

Every figure equals run R23's: the top's setup +45.2 ps at SS and hold
+10.1 ps at FF (both modes), 127.9 mW of power (an estimate), 0.34% and
0.39% of drop at the top, clock skew 22.2 ps and port skew 16.6 ps. Flat
timing against the models differs by over 5 ps only at ``rst_n`` (+169.1 ps
at SS, +110.3 ps at TT) and ``reg_rst_n`` (+128.4 ps, +87.0 ps); the worst
other pin is ``scan_out[11]`` at +3.1 ps (TT hold). Shift mode flat has no
negative slack, the worst being ``scan_in[8]`` hold +26.1 ps at FF.

The top's sign-off took 624 s, the drop runs of the feed 1,312 s together
(the block fed from the top, both levels in one analysis, and both runs at
twice the pitch), so the release run is nine minutes longer than run R22.
An earlier start of this run in a folder away from the locked limits was
stopped after its first configurations, because its lock check read N/A
there.
