Border change (functional ECO)
==============================

The change
----------

The border flag of a statistics entry is ORed in on every update and every
resolver fold, also after the entry has saturated, and saturation holds
the other fields without blocking the bank write. Without it, a large
object that touches only the bottom edge (a ticker panel of 1,200 x 60
cells) saturates before its border row and loses the flag. A new register
bit, ``CONTROL[1]`` ``BORDER_KEEP`` (reset 0), lets the gain unit leave
flagged objects undimmed. The RTL change is ``eco/border.patch`` and its
bench change ``eco/bench.patch`` (the bench run ``border``). The frozen RTL
itself is unchanged, and the base revision ships without the change.

How it is built
---------------

``make signoff`` builds the base, then the change on the base's routed
database. It patches copies of the sources, synthesizes the patched RTL,
and copies the fan-in cones of the changed registers and macro pins into
the routed database (``eco/cone_patch.py``, ``eco/border_eco.tcl``). New
gates take spare cells where one of the right function lies within 25 um,
and new flops take a clock leaf and a scan position next to a register of
the same unit. The changed nets are then routed incrementally. The change
is signed off with ``signoff/lsl_eco.toml``, which holds the existing cells,
pins, outline, clock tree and the grid's own layers (V7, M8, V8, M9) to the
base layout, and bounds the existing cells moved or resized at 200. The
project's own checks follow (scan shift, four-state reset, and a macro
freeze check that compares every macro's master, place and orientation
with the base), and then the equivalence job of the change's final netlist
against the patched RTL, with its fault run.

The cone copy matches base nets to the new synthesis by random simulation
at the register boundary. With uniform patterns, a net that differs from
the wanted one only where a wide AND is true looks equal. On the R07 base
this drove the statistics write masks from such a net, and the sign-off's
equivalence and gate-level bench found it. The patterns are now biased
(one-probabilities from 1/32 to 31/32), and the sign-off's formal
equivalence remains the check that counts.

Figures of run R07 (commit 4e13336)
-----------------------------------

``make signoff`` on a fresh clone with an empty build folder, and
``--record``:

============================================ ==================================
figure                                       R07
============================================ ==================================
sign-off of the change                       SIGNOFF PASS, 29 checks passed
existing cells moved or resized              0 moved, 0 resized (limit 200)
cells added, removed (sign-off's count)      159, 322
patch                                        128 cells: 113 gates and 15 flops
                                             (18 spare cells used), 43 buffers
changed endpoints                            294, 298 pins reconnected
setup slack, function mode, SS               +42.3 ps (base +45.8)
hold slack, function mode, FF                +8.7 ps (base +8.8)
setup slack, shift mode, SS                  +4,331.7 ps
hold slack, shift mode, FF                   +8.7 ps
static IR drop                               2.49% (17.4 mV)
power (estimate)                             126.9 mW (113.9 in macros)
cell area, utilization                       6,259 um2, 59.0%
own checks                                   scan shift, four-state reset and
                                             macro freeze pass
equivalence job                              equivalent (8 s), fault run
                                             found unequal (72 s)
============================================ ==================================

Most of the 322 removed cells are the 256 ties that held the four
statistics banks' write masks high in the base. The worst setup path is the
same as in the base (a statistics bank read into the next bank's write
data), and so is the worst hold path.

New flops
---------

Each new flop sits on an existing clock leaf and joins an existing chain
next to a register of its unit. Six of them are spare flops of the base,
which stood off the chains until the change joined them in.

========================================== ========================== =====================
flop                                       clock leaf                 chain, position
========================================== ========================== =====================
``u_front.u_edge.cell_border``             ``clknet_leaf_88_clk``     3, 99 of 585
``u_labeler.s1_cell[7]``                   ``clknet_leaf_85_clk``     5, 477 of 586
``u_labeler.lab_border``                   ``clknet_leaf_117_clk``    6, 206 of 585
``u_labeler.s2_cell[7]``                   ``clknet_leaf_120_clk``    7, 79 of 589
``u_labeler.s3_cell[7]``                   ``clknet_leaf_115_clk``    7, 44 of 589
``u_labeler.s4_cell[7]``                   ``clknet_leaf_115_clk``    7, 43 of 589
``u_labeler.s5_cell[7]``                   ``clknet_leaf_120_clk``    7, 80 of 589
``u_stats.a_border``                       ``clknet_leaf_3__10148_``  8, 484 of 591
``u_stats.b_border``                       ``clknet_leaf_1__10148_``  8, 520 of 591
``u_stats.c_border``                       ``clknet_leaf_4__10148_``  8, 512 of 591
``u_stats.result_border``                  ``clknet_leaf_5__10148_``  8, 508 of 591
``u_regs.border_keep``                     ``clknet_leaf_2__10145_``  8, 127 of 591
``u_regs.cfg_border_keep``                 ``clknet_leaf_3__10147_``  8, 136 of 591
``u_resolver.child_border``                ``clknet_leaf_19__10146_`` 9, 351 of 586
``u_resolver.root_border``                 ``clknet_leaf_16__10146_`` 9, 361 of 586
========================================== ========================== =====================

The leaves were read from the change's routed netlist and the positions
from the chains that the scan check traces. The chain lengths that the scan
check prints:

===== ====== ====== ===== ====== ======
chain base   change chain base   change
===== ====== ====== ===== ====== ======
0     584    584    8     585    591
1     585    585    9     584    586
2     585    585    10    585    585
3     584    585    11    585    585
4     585    585    12    584    584
5     585    586    13    585    585
6     584    585    14    585    585
7     585    589    15    60     60
===== ====== ====== ===== ====== ======

Open
----

* The sign-off's ``rtl`` check of the change is not a full proof: 91 of
  28,625 compare points (Sobel gradient bits among them) rest on 20,000
  random cycles. The equivalence job and the sign-off's ``equiv`` (against
  the patched RTL's synthesis) are full proofs.
* The surviving mutant of the base (a flatten write-mask bit) survives here
  too.
* Power and IR drop are estimates, since the macros have typical-only
  Liberty. Timing through a macro is an estimate for the same reason.

Metal-only revision (lsl_metal)
===============================

The change
----------

A core reset sets ``CONTROL[0]`` (``DIM_ENABLE``) to 1 and ``ID`` reads
0x4C534C02; nothing else changes (specification, Metal-only revision). The
RTL change is ``eco/metal.patch`` and its bench change
``eco/metal_bench.patch``, which sets the model's reset value of
``CONTROL`` to 1, patches the bench's ``ID`` expectations and adds the run
``startup``. Unlike the border change, every cell stays in its place with
its size and threshold voltage, and every mask from V4 up stays the base's.

How it is built
---------------

``make metal`` first holds the rebuilt base to the digests in
``runs/base_layout_digest.txt`` and stops if it differs. The plan
(``eco/metal_plan.py``) finds the changed nets by function in the base's
routed netlist and takes the nearest spare of each function, from the
register file's group first. ``eco/metal_wiring.py`` writes a scratch DEF in
which every other net and the kept wiring of the changed ones are special
wiring, without their pins. Nets that lose a pin lose only the branch that
served it; nets that gain a pin get a branch to a tap on their own M2 to M4
wire. The router routes those branches alone on M2 to M4
(``eco/metal_route.tcl``), the splice adds them to the base's DEF and
checks that no kept shape moved and no new shape lies above M4, and
``eco/metal_final.tcl`` writes the database and netlists. The GDS comes from
the flow's merge. ``signoff/lsl_metal.toml`` keeps the base's ports, pins,
pin order, outline, clock tree and base layers, holds V4 to M9, and sets the
goal of 11 rerouted nets. The own checks, the floorplan and constraint
checks, the equivalence job with its fault run, the mask list and the
timing comparison follow in ``make signoff``.

Figures of run R13 (commit 14eea9f)
-----------------------------------

======================================= =======================================
figure                                  lsl_metal
======================================= =======================================
spares used                             5 of 88, all of the register file's
                                        group: NOR2x1, two INVx1, two XOR2x2
cells added, moved, resized, swapped    0
nets rerouted                           11: 5 new, 2 gaining a pin (reset
                                        copy, index decode), 3 losing their
                                        load, the spares' tie-low net
masks changed                           6: V1, M2, V2, M3, V3, M4
new wiring                              65 M2, 111 M3, 72 M4 shapes; 18 V1,
                                        24 V2, 47 V3
setup at SS, hold at FF (sign-off)      +45.8 ps, +8.4 ps (base: +45.8, +8.8)
equivalence job                         equal (11 s); fault run unequal
                                        (84 s)
======================================= =======================================

On the new paths (``make metal-timing``, function mode):

================================ ============ ============ ============ ============
endpoint                         setup, base  setup, rev.  hold, base   hold, rev.
================================ ============ ============ ============ ============
``u_regs.dim_enable`` D          +468.4 ps    +384.9 ps    +57.9 ps     +91.2 ps
``u_regs.core_rdata[0]`` D       +212.8 ps    +120.9 ps    +44.6 ps     +44.5 ps
``u_regs.core_rdata[1]`` D       +202.2 ps    +145.6 ps    +39.1 ps     +48.7 ps
================================ ============ ============ ============ ============

The spares left in the register file's group are four NAND2, three NOR2,
two AOI22, two OAI22, two BUF and four scan flops; the other three groups
are untouched.

Open
----

* The equivalence job reads a copy of the netlist in which the one register
  whose reset value changed is renamed as synthesis of the patched RTL names
  it. The sign-off's ``equiv`` and ``rtl`` read the netlist as it is.
* The sign-off's ``rtl`` check is not a full proof here either: 91 of
  28,580 compare points rest on random cycles.
* The base digests tie the revision to the base as rebuilt in run R13, not
  to a kept GDS of release 1.0.
* The revision does not carry the border change.
