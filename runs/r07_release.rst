R07: scan enable timed, both revisions from a clean checkout
============================================================

R07 is the run of commit 4e13336: ``make signoff SIGNOFF_FLAGS=--record`` on
a fresh clone with an empty build folder, which builds and signs off the
base, then builds and signs off the border change on it. The same commit
with the recorded figures (28204d9) then passed ``--release`` for both
configurations.

What changed since R06
----------------------

``scan_en`` had been held by case analysis in both modes, so its tree and
the capture edge were timed nowhere. With the shift mode holding only
``test_mode``, the first timing of the R06 layout failed two items:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.059193 ns (at least 0), scan_en to
         u_labeler.u_decide.u_flags.flag[192]$_SDFFE_PP0P_/SE

The flow had read the function mode with ``scan_en`` at 0, so it neither
buffered the port nor repaired the tree's hold. The flow now reads its own
constraints, the function mode with ``scan_en`` free and given the whole
period. Its tree repair then added hold buffers on the shift and
``scan_en`` paths, and the cell area fell slightly (6,281 to 6,258 um2),
because the repair's other choices changed too.

The first clean-checkout run then failed two further items. Crossings in
shift mode found 1,607 paths from the reset pins straight to flops: this is
the test-mode bypass of the reset synchronizers, which the shift mode now
searches with ``scan_en`` at 0, and it is listed as a test-mode entry of its
own. The border change failed equivalence at 252 write-mask pins and its
gate-level border run: its cone copy had matched a base net that differs
from the wanted one only where a wide AND is true. The copy now draws
biased random patterns (see the border change document).

Sign-off lines
--------------

::

    PASS  crossings    11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  faults       11 of 11 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS lsl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS lsl_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

    Verdicts
    PASS  base sign-off                        546 s  SIGNOFF PASS lsl: 28 passed
    PASS  base own checks                        5 s  PASS reset_xcheck
    PASS  base full-frame bench case            65 s  persist_full BENCH PASS    53.6 s
    PASS  border layout                         63 s
    PASS  border sign-off                      522 s  SIGNOFF PASS lsl_eco: 29 passed
    PASS  border own checks                      5 s  PASS macro_freeze
    PASS  border equivalence                    10 s  equivalent, 8 s
    PASS  border equivalence fault run          72 s  unequal, 72 s
    make exit 0 after 1397 s

The equivalence lines are shortened to the job's verdict. The clone stood outside the project's parent folder, so ``lock`` had
nothing to compare there. The release run of 28204d9 (a fresh clone beside
the project, ``SIGNOFF_FLAGS=--release``, 1,272 s) passed it and ``record``
too::

    SIGNOFF PASS lsl: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS lsl_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  border equivalence                    11 s  equivalent, 10 s
    PASS  border equivalence fault run          76 s  unequal, 75 s
    make exit 0 after 1272 s

Worst paths
-----------

Setup, function mode, SS (slack in ps):

====== ============================================ ============================================
slack  from                                         to
====== ============================================ ============================================
+45.8  ``u_stats.u_stats1.u_macro`` (read)          ``u_stats.u_stats0.u_macro`` (write data)
+47.9  ``u_stats.u_stats1.u_macro`` (read)          ``u_stats.u_stats2.u_macro`` (write data)
+52.4  ``u_labeler.u_uf_table.u_macro`` (read)      ``u_labeler.lab_label[6]``
+54.0  ``s_axis_tvalid``                            ``u_map_in.u_pin_buffer.not_empty``
+54.1  ``u_labeler.u_uf_table.u_macro`` (read)      ``u_labeler.u_decide.run_label[5]``
====== ============================================ ============================================

Hold, function mode, FF (slack in ps):

====== ================================================ ================================================
slack  from                                             to
====== ================================================ ================================================
+8.8   ``scan_in[8]``                                   ``u_regs.core_rdata[0]`` (SI)
+12.5  ``u_gain.u_feather.pipe1[24]``                   ``u_gain.u_feather.pipe1[13]``
+12.6  ``u_front.u_edge.complete_s7``                   ``u_front.u_edge.pair_word[18]``
+13.2  ``u_gain.u_feather.g_row[0].have``               ``u_gain.u_feather.g_row[1].have``
+13.3  ``u_labeler.u_uf_table`` write register bit 21   write register bit 53
====== ================================================ ================================================

The shift mode's worst hold paths are the same. Its worst setup is
+4,330 ps, on the ``scan_en`` tree at the 10 ns test clock.

Figures
-------

============================ =================== ===================
figure                       R06                 R07
============================ =================== ===================
setup slack func SS          +37.6 ps            +45.8 ps
setup slack func TT / FF     +155.8 / +213.6 ps  +159.8 / +212.5 ps
hold slack func FF / TT / SS +11.9 / +21.9 /     +8.8 / +20.6 /
                             +33.6 ps            +32.4 ps
clock latency, skew          274.5 ps, 34.6 ps   286.6 ps, 28.1 ps
port skew                    21.6 ps             17.1 ps
clock slew at TT             56.9 ps             57.7 ps
IR drop                      2.49 %, 17.4 mV     2.49 %, 17.4 mV
power                        127.0 mW            126.9 mW
cell area, utilization       6,281 um2, 59.1 %   6,258 um2, 59.0 %
placed cells                 41,193              40,817
wire                         255.7 mm            255.0 mm
global-route overflow        0                   0
router markers, DRC          0, 0                0, 0
============================ =================== ===================

What would be tried next
------------------------

* Setup: the worst paths read a statistics bank and add into the next
  bank's write data, through a chain of full adders in SLVT, and end in a
  repair buffer that drives 35 fF of write-data pins. A register on the
  sum ahead of the bank would give about 300 ps, but it changes the
  update's pipeline and the frozen RTL, so it is not taken while the slack
  is positive.
* Hold: the worst path is a scan input's SI pin, which the function mode
  still times although ``scan_en`` is 0. A top-level scan input register or
  a delay cell at that pin would add margin. The functional hold paths are
  short neighbour-to-neighbour shifts with 12 to 13 ps.
* Power and IR drop rest on the macros' typical-only Liberty and the
  specification's per-macro figures. Real macro views are the next step.
