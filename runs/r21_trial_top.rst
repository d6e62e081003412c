R21: the trial top, lsl_top
===========================

The base is taken through its hand-off views (``build/handoff/base``, the
models from run R20) into ``lsl_top``: a shell of 477 registers around
``u_lsl``, synthesized against the block's SS model, laid out by the flow
with ``flow/top.mk`` and signed off as a level of its own. The layout flow
takes about a minute from synthesis to GDS.

.. image:: ../doc/lsl_top_layout.png
   :width: 100%

Ring and first placement
------------------------

The first placement gave the shell's cell area by side, from which the
ring was sized (the specification's Ring and grid section):

====== ===================== ===== ========= =========== ========
side   shell                 cells area      by area     depth
====== ===================== ===== ========= =========== ========
west   video in              195   30.8 um2  1.39 um     6.696 um
east   video out             197   31.1 um2  1.40 um     8.154 um
north  stream slices         1,155 174.5 um2 7.32 um     7.56 um
south  register port, roots  300   44.0 um2  0.48 um     3.24 um
====== ===================== ===== ========= =========== ========

West and east are set by the in-line M9 straps each side needs, south by
the block's 2.16 um placement grid. The grid generator stopped (PDN-0179)
with M8 straps in the ring at every offset tried, so the ring has no M8.

Layout runs
-----------

* Run 1 to 2: the repair after global route put in 711 hold buffers for 65
  endpoints that missed by 3.2 ps at most. It was turned off
  (``SKIP_INCREMENTAL_REPAIR``) and the tree's repair keeps a 10 ps margin.
  ``scan_out[17]`` had no port buffer, and the reset bypass in shift had a
  322 ps slew until ``test_mode`` was left free in the flow's constraints.
* Run 5, with the abstract as released: setup +45.2 ps at SS, hold +10.4 ps
  at FF, no global-route overflow, 0 top wires inside the block. The
  sign-off's routing check failed with 38 end-of-line keep-out markers at
  19 block pins: the abstract keeps a pin's own inner wire as an
  obstruction past the pin's end (``clk``: pin to 0.084 um, obstruction to
  0.108 um), and the top's wire on the pin meets it.
* Abstract trimmed by cutting a 0.05 um hole around every pin: 50 pins left
  without an access point (DRT-0073), because coordinates were printed with
  four digits. With exact coordinates, 84 pins had none: the holes split the
  strip obstructions along the pin columns into slivers.
* Obstructions that touch one pin alone left out (41): global route ran,
  and 12 markers were left, at short obstructions that touch several pins.
  Notching those beyond each pin's end: 54 pins without an access point.
* Short obstructions (under 0.5 um2) within the keep-out beyond a pin's
  end left out as well (39 more): 0 markers, routing PASS.

The tree builder read the model's clock insertion as the sink delay of
``u_lsl/clk``: the pin is reached at 29 ps and the shell's flops at 311 ps
at SS. Before any repair every block input met hold, the worst by +37.7 ps
at FF (``scan_in[15]``). The 484 hold buffers stand at the top's own input
ports, whose minimum delay of 0 counts from the mean arrival of that tree.

Sign-off
--------

The first whole sign-off failed on gatesim (the bench judged ``reg_ack``
at time 0, before reset had acted on a random start), on two unlisted
crossings (``rst_n`` and ``reg_rst_n`` straight into the block), on the 12
routing markers, and stopped on power and drop::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The bench now judges ``reg_ack`` from the first ``reg_clk`` edge, the
crossings are listed, the abstract was trimmed as above, and power and
drop are listed open with a 'tool:' reason. The sign-off with ``--record``
then read::

    SIGNOFF OPEN lsl_top (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, record

====================== ===================== ============================
figure                 lsl_top               note
====================== ===================== ============================
setup, func, SS        +45.2 ps              ``s_axis_tvalid`` into the
                                             input slice
hold, FF               +10.4 ps              ``reg_we`` into its stage
shift setup, hold      +4,333 ps, +10.4 ps
clock latency, skew    311 ps, 21.2 ps       port skew 15.6 ps
clock slew, TT         20.6 ps
cells                  1,393 (2,414 placed)  ceiling 4,000
die                    244.35 x 157.41 um
all levels' cells      33,639
bench                  2 pixels a cycle,     throughput and latency at the
                       8 cycles              top's pins
mutants                29 of 30, control     one survivor, below
                       20 of 20
DRC, LVS               PASS
====================== ===================== ============================

The surviving mutant keeps a beat in the input slice across a core reset.
The beat carries no ``tuser``, ``tlast`` or ``tdest``, since those bits are
cleared, and the block takes and skips it one cycle after both leave
reset, so no pin of the top changes (a probe run of three cases matched on
every cycle). The sign-off's proof cuts the block out and cannot show it.

Own checks
----------

* Scan shift through all 18 chains (the top's netlist with the block's
  linked under ``u_lsl``): PASS in 5 s; chains 16 and 17 hold 398 ``clk``
  and 75 ``reg_clk`` shell flops. Seen to fail on a cut chain, crossed
  chains and a tied scan enable (sign-off faults).
* Four-state reset check at the top's pins: it first failed with
  ``m_axis_tlast`` and ``m_axis_tuser`` unknown for 763 cycles after reset,
  from the output slice's main register, which had no reset. The slices now
  clear their control bits, and the check passes. Seen to fail with either
  shell synchronizer's reset tied off.
* Floorplan check (outline, ring, 376 pins opposite the block's, block at
  (9.936, 6.480) um R0, chains by clock, routing layers): PASS on the placed
  and routed top; seen to fail on a moved pin, a cut chain, a mirrored
  block, M8 as top layer and a wire inside the block. Constraint check of
  both modes: PASS; seen to fail without the video inputs' minimum delay.
* Flat timing against the models (``make top-flat-timing``): FAIL, listed
  open (``lsl_top_flat_timing``). Setup agrees within 1.3 ps but for the
  resets. The worst pins, model slack less flat slack:

  ================= ====== ============= ============= ==========
  pin               check  SS            TT            FF
  ================= ====== ============= ============= ==========
  ``rst_n``         setup  +169.1        +110.3
  ``reg_rst_n``     setup  +97.6         +68.7
  ``scan_in[11]``   hold                 +10.0         +8.2
  ``scan_in[12]``   hold                 +9.4          +7.5
  ``scan_in[10]``   hold                 +6.6          +6.0
  ================= ====== ============= ============= ==========

  On the models that ``make handoff`` wrote before run R20 the check also
  failed, as it must (up to +7.1 ps on setup at SS and +9.6 ps on hold at
  TT besides the resets). The ``scan_in`` difference is the model's lumped
  pin load: ``scan_in[11]`` drives a wire of about 1.2 kohm inside the
  block, with 21.9 fF mostly behind the resistance, which the model gives
  the top's driver as 22.5 fF of plain load (39.3 ps against 26.1 ps flat).
  Setting the wire's resistance to zero in both views brought them within
  1.4 ps. The resets differ because the top bounds them with
  ``-ignore_clock_latency``. Shift mode, flat: no negative slack, worst
  hold +27.6 ps at FF.
* The base fed at the ends of its M9 straps (``signoff/lsl_strap_ends.toml``,
  84 points, ``--only ir``, 325 s): 7.85% (55.0 mV) on VDD and 8.06%
  (56.4 mV) on VSS at ``u_stats.u_stats2.u_macro``, against 2.34% and 2.49%
  fed along the straps. The block misses its 2.5% share about three times
  over, a finding for its grid (listed open). The drop sum
  (``scripts/drop_sum.py``) fails, and was seen to fail and pass on edited
  reports.

H5
--

The surviving mutant of the block (``flatten_wmask[12]`` stuck at 1) was
synthesized from a patched copy of the RTL (tests/faults/h5_flatten_wmask.patch)
and compared with the RTL by the equivalence tool. With the memories
compared at their pins it is unequal (exit 1 in 103 s), at the union-find
table's ``wmask_in[12]``. With the table's model as logic in both designs
the tool gave no answer, twice (exit 2 after 1,029 s and after 1,789 s of a
2,700 s budget). The mutant stays a listed survivor.
