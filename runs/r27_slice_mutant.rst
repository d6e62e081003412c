R27: the shell's surviving mutant, and release 1.6 again
=========================================================

The plan gave the shell's surviving mutant a test that kills it, such as
the bench holding the input slice's beat toward the block low in the first
cycle after a core reset. Release 1.6 (run R25) left it listed, because the
bench may not read inside the design. Run R27 read what the mutant is, put
the rule into the shell's RTL as an assertion, checked that the assertion
catches the mutant, and ran the release again on the changed RTL.

The mutant
----------

The sign-off's mutant check of ``lsl_top`` (``signoff run
signoff/lsl_top.toml --only coverage,mutants``, on commit 35c8159) drew 30
mutants outside the block and caught 29. Its list names the survivor::

    18,all,survived,,"rtl/lsl_top_slice.v:41: u_core_reset.rst_n_sync stuck at 1 in 'if (rst) begin', in the logic of u_in_slice.main_valid"

So the mutant is a lost reset of ``main_valid`` in the input slice alone,
not a changed reset value: the register keeps its value through a core
reset. A beat that the slice holds when the reset falls stays valid, since
the block's ``s_axis_tready`` is low while it is in reset, and is offered
to the block after it. Its ``tuser``, ``tlast`` and ``tdest`` bits are
cleared by the reset, so the block skips it one cycle after both leave
reset, before its first frame start, and no pin of the top changes.

The assertion
-------------

The specification's Resets section already required that the input slice
offers the block no beat from the first ``clk`` edge after ``rst_n``
falls to the end of the first cycle after the reset ends. The shell's RTL
(``rtl/lsl_top.v``) now states it at the block's port::

    slice_empty_after_reset: assert property (@(posedge clk) !core_rst_n |=> !block_s_tvalid);

Synthesis passes over concurrent assertions, and the sign-off's design
check allows assertions in the RTL (``design`` 14 of 14, ``bench`` 11 of 11
with it in). The top's ``test=resets`` case lowers ``rst_n`` at random
points of a cycle while the map stream is busy, and in it a beat is held in
the slice at a reset.

* On the RTL as it is, all seven top bench runs pass.
* With the mutant (``tests/faults/slice_main_valid_lost_reset.patch``,
  which gives ``u_in_slice`` a copy of the slice whose ``main_valid`` has
  no reset), the ``test=resets`` case stops at the assertion::

      [23769000] %Error: lsl_top.v:131: Assertion failed in lsl_top_tb.dut.slice_empty_after_reset: 'assert' failed.

* With the mutant and without the assertion (the RTL of commit 28bc613),
  the case passes, as in run R25: no pin shows it.

``make slice-mutant`` (``scripts/slice_mutant.sh``) builds the top's bench
on both and passes only when the RTL as it is passes the case and the
mutant stops at this assertion. It runs in CI and in ``make signoff``.
Seen to fail on the RTL without the assertion::

    FAIL slice mutant: the resets case on the mutant did not stop at slice_empty_after_reset (exit 0)

The sign-off's mutant runs still count the mutant as a survivor. They
simulate a copy of the RTL that Yosys writes back with the mutant in
(``mutants/mutated.v``, from ``read_json mutated.json; ... write_verilog``),
and that copy holds no assertion (``grep -c assert``: 0), as the sign-off's
help says of its mutants ("without delays or assertions"). The bench may
not reach inside the design, and the sign-off's proof cuts the block out.
The check passes at 29 of 30 against its bar of 26, so nothing in it is
open; the mutant stays listed in the README (design review, V9).

Views one corner to a session
-----------------------------

The sign-off's notes on closing now say that a block's timing views must
be written one corner to a session, since with several corners loaded the
fast view takes the slow clock-to-output, and from constraints without
``set_driving_cell``. The hand-off (``flow/handoff.tcl``, called once per
corner by ``tools/flow.mk``) and the top's early views in CI
(``flow/early_views.tcl``) already do both. The
release run's views below show it.

Release run
-----------

The shell's RTL changed, so release 1.6 was run again: ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 1ac5b79 (the
assertion, the mutant check and the records up to run R26) with an empty
build folder beside the project's locked limits, on 15 cores and
``signoff`` 1.6d, on a replaced machine of the same kind. It took 7,488 s
(125 minutes, against 6,946 s in run R25 on the machine before) and ended
with make's exit status 0. All seven configurations are in SIGNOFF PASS
under the release bars, and every own check passes but the flat timing of
the resets, which ``tb/pending`` lists. The verdicts:

::

    PASS  base sign-off                        621 s  SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna
    PASS  base own checks                        6 s  expected ID 4c534c01 CONTROL 00000000
    PASS  base full-frame bench case            66 s  persist_full BENCH PASS    52.3 s
    PASS  border layout                         70 s  cp /work/release-r27/build/eco/orfs/results/asap7/lsl/base/6
    PASS  border sign-off                      657 s  SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, re
    PASS  border own checks                     10 s  PASS macro_freeze
    PASS  border equivalence                    13 s  eqcheck exit 0, 11 s
    PASS  border equivalence fault run          95 s  eqcheck exit 1, 93 s
    PASS  release 1.0 netlists unchanged         2 s  build/eco/synth/lsl.v: OK
    PASS  grade layout                         144 s  cp /work/release-r27/build/fast/flow/orfs/results/asap7/lsl/
    PASS  grade sign-off                       631 s  SIGNOFF PASS lsl_fast: 31 passed; not applicable: antenna, r
    PASS  grade own checks                      10 s  PASS macro_freeze
    PASS  grade floorplan and constraints       61 s  PASS constraints of lsl_shift.sdc
    PASS  low-power layout                     143 s  cp /work/release-r27/build/lp/flow/orfs/results/asap7/lsl/ba
    PASS  low-power sign-off                   562 s  SIGNOFF PASS lsl_lp: 31 passed; not applicable: antenna, reb
    PASS  low-power own checks                  11 s  PASS macro_freeze
    PASS  low-power floorplan and constraints    58 s  PASS constraints of lsl_shift.sdc
    PASS  low-power macro clocks                10 s  PASS macro clocks at FF
    PASS  base layout digests                   33 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  metal layout                          93 s  	|| (tail -30 /work/release-r27/build/metal/synth/synth.log;
    PASS  metal sign-off                       824 s  SIGNOFF PASS lsl_metal: 31 passed; not applicable: antenna,
    PASS  metal own checks                       8 s  PASS macro_freeze
    PASS  metal floorplan and constraints       71 s  PASS constraints of lsl_shift.sdc
    PASS  metal equivalence                     13 s  eqcheck exit 0, 11 s
    PASS  metal equivalence fault run           89 s  eqcheck exit 1, 87 s
    PASS  metal mask list                      103 s  PASS mask list: 6 of the 7 open masks differ (V1, M2, V2, M3
    PASS  metal timing against the base         65 s  metal_shift_SS.log:endpoint u_regs.core_rdata[1]$_DFFE_PP_/D
    PASS  compact netlist is release 1.0's       2 s  build/flow/synth/lsl.v: OK
    PASS  compact layout                       103 s  cp /work/release-r27/build/compact/flow/orfs/results/asap7/l
    PASS  compact sign-off                     629 s  SIGNOFF PASS lsl_compact: 31 passed; not applicable: antenna
    PASS  compact own checks                     8 s  expected ID 4c534c01 CONTROL 00000000
    PASS  compact floorplan and constraints    101 s  PASS floorplan and scan
    PASS  compact regions and spares            28 s  regs        136.0,    9.2   140.2,    9.9      4.3  (35 cell
    PASS  hand-off views from sign-off parasitics   190 s  -rw-r--r-- 1 root root     4469 Dec 24 16:30 lsl_shift.sdc
    PASS  top layout                            63 s  cp /work/release-r27/build/top/orfs/results/asap7/lsl_top/ba
    PASS  top sign-off                         527 s  SIGNOFF PASS lsl_top: 31 passed; not applicable: frozen, ant
    PASS  top own checks                         6 s  held in reset: 34 clk and 18 reg_clk samples; resets in traf
    PASS  top slice mutant and assertion        28 s  PASS slice mutant caught by slice_empty_after_reset
    PASS  top floorplan and constraints         34 s  PASS floorplan and scan
    OPEN  top flat timing against the models    13 s  make[1]: *** [tools/top_ci.mk:24: top-flat-timing] Error 1
    PASS  top feed points current                7 s  PASS feed points: the committed bumps and block feed match t
    PASS  top Pad rules                          4 s  PASS Pad rules: width, spacing and density
    PASS  block drop fed from the top          346 s  SIGNOFF PARTIAL lsl_top_feed (not signed off): 1 passed; not
    PASS  both levels in one drop analysis     351 s  SIGNOFF PARTIAL lsl_flat_drop (not signed off): 1 passed; no
    PASS  drop at twice the bump pitch         447 s  PASS doubled pitch: both runs read their drop
    PASS  top and block drop sum                 1 s  DROP SUM PASS

The figures compared equal run R25's: checks, setup, hold, power, drop,
clock slew and skew, cells, coverage and mutants of all seven
configurations as the README's table gives them, and the rest below. ``lsl_top``: 31 checks passed, setup
+45.2 ps at SS and hold +10.1 ps at FF, 1,397 synthesized cells, 11,467 um
of wire, power 127.9 mW (126.9 mW of it the block's macros and cells, an
estimate), drop 0.39% (2.7 mV), clock slew 20.6 ps at TT; its mutant check
29 of 30 with survivor 18 above. The drop sum is the same to the last
digit: block 2.3361% and 2.4896%, top 0.3359% and 0.3906%, sum 2.6720%
and 2.8802% on VDD and VSS; both levels in one analysis 2.5670% and
2.6893%, and at twice the bump pitch the top reads 0.6499% and 0.8337% and
both levels 2.8644% and 3.0030%, each larger. Flat timing against the
models differs by over 5 ps only at ``rst_n`` (+169.08 ps at SS, +110.30
at TT) and ``reg_rst_n`` (+128.38, +86.97); the worst other pin is
``scan_out[11]`` at +3.08 ps (TT hold), and shift mode flat has no
negative slack (``scan_in[8]`` hold +26.10 ps at FF).

The base's hand-off views from this run give the fast corner fast delays:
the clock-to-output of ``m_axis_tvalid`` at the tables' first point reads
347.4 ps in ``lsl_SS.lib``, 251.1 ps in ``lsl_TT.lib`` and 196.0 ps in
``lsl_FF.lib``.
