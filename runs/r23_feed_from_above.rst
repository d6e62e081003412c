R23: the trial top fed from above
=================================

Run R23 is the series of layouts and drop runs that fed the trial top from
Pad, on the base's hand-off views, with ``signoff`` 1.6d on 15 cores
shared with other work. The top's layout takes 70 s from synthesis to GDS,
so each change below was laid out again from the floorplan. The final
state is that of commit 92f569b, which release run R25 rebuilt from an
empty build folder.

.. image:: ../doc/lsl_top_layout.png
   :width: 100%

The final layout (``make top-picture``): the 46 Pad straps run the die's
height in grey over the block's abstract and the ring, beside the ring's
M9 in magenta.

First layout and its stream
---------------------------

The grid script adds a Pad strap over each of the block's 42 M9 straps,
moved 0.55 um away from its pair partner, and a V9 array of the project's
own (``V9_PAD_10x10``, 100 cuts of 40 nm at 57 nm spacing) every 1.08 um
along it, 143 arrays a strap. The supply pins are the Pad straps.

With the platform's layer map the merge put Pad where it does not belong.
The map has no Pad, and the reader filed Pad with M3: the top level of the
GDS held 9,252 shapes on 30/0 (M3) against 9,210 in run R22, the 42 extra
ones the Pad straps, the Pad half of every via went to 30/0 inside the via
cell, and the supply pins and their labels went to 30/2. Nothing failed in
the flow, since the merge only warns. The top now streams with a map of
its own (``GDS_LAYER_MAP``) that lists every layer with the platform's
numbers and Pad at 96/0, 96/251 and 96/2. Held to run R22's GDS, every
layer below Pad is unchanged apart from the supply pins, which moved from
M9 (90/251) to Pad:

====================== ===================== =====================
layer                  platform's map        own map (final)
====================== ===================== =====================
M3, top level (30/0)   9,252 (Pad inside)    9,210
M3 labels (30/2)       44 (Pad pins)         none
Pad (96/0)             none                  46 straps, 6,624 in all
Pad pins, labels       none                  46, 2
V9 (95/0)              600,600 cuts          657,800 cuts
====================== ===================== =====================

Pad over the ring
-----------------

The first drop runs put the worst point of the top in the east ring
(a clock buffer at 235.7, 65.6 um), which the ring's own M9 pairs beside
the block fed through M6 alone. Every M9 strap of the top now has its Pad
strap, 46 in all, and 6,578 arrays.

Deck, trace and the project's Pad rules
---------------------------------------

On the final layout the top's sign-off passed drc, lvs and routing (GDS
held to the database, net trace, router's check). The deck ran on 80 of the
die's 400 windows, and 47 of those hold V9 whose centre lies inside the
block's outline (window 27, for one, holds 2,040 cuts between x 12.3 and
16.3 um and y 19.1 and 30.1 um), so no second draw was needed. The Pad rule
file ran under the sign-off's own decks and passed. It was seen to fail
once, with a Pad strap moved 0.2 um toward its partner (``PAD.S.1``, fault
``pad_strap_too_close``), and its density windows were first drawn past the
die's top edge, where a 7.4 um sliver read 19.6%. Windows now end at the
die's edge. The floorplan check, which now holds pins to Pad and Pad and
V9 over the block to their straps, was seen to fail on a Pad strap moved
0.2 um (fault ``pad_strap_off_its_place``).

How the sign-off loads the block
--------------------------------

At the planned 40 um bump pitch the top read 0.96% on VDD and 1.27% on
VSS, both at ``u_lsl`` (123.6, 76.5 um). Its current file shows why. The
sign-off draws a hardened block's current at the middle of each of its
supply pin shapes, so each strap's 8.6 mA entered at y = 76.545 um (the
block's middle), in segments of 3.2 mA at every strap, and reached the
bumps 18 and 22 um away.

The abstract was then given each strap in 26 pieces of about 5.4 um, the
block's M6 pitch, where stacked vias feed M9. The top then read 0.24% and
0.25% at 40 um and 0.26% and 0.31% at 80 um, with ``u_lsl`` itself at
0.21 and 0.53 mV, and the worst points in the ring. At 80 um no Pad segment
carried current between 49 and 107 um, where the block's cells draw it
evenly. The instance's one node ties all the pieces together, so the block
became one node. That abstract was dropped. The hand-off keeps one shape
per strap, and the pitch is derived for the point load instead
(specification, Feed from above).

Both levels in one analysis
---------------------------

``signoff/lsl_flat_drop.toml`` runs the sign-off's drop check on a copy of
the base's layout with the top's 42 Pad straps and 5,460 V9 arrays over it
(``scripts/flat_drop_def.tcl``), fed at the bumps over the block. It reads
the drop where the cells draw it. Drops by bump pitch, in percent of
0.7 V, VDD / VSS:

======== ============================= =============================
pitch    the top's sign-off            both levels in one analysis
======== ============================= =============================
80 um    1.784 / 2.346                 --
64.8 um  0.245 / 0.302                 3.314 / 3.494
43.2 um  --                            3.079 / 3.254
40 um    0.962 / 1.265                 2.937 / 3.044
32.4 um  0.243 / 0.294                 2.939 / 3.109
25.92 um 0.650 / 0.834                 2.864 / 3.003
21.6 um  0.551 / 0.690                 2.478 / 2.665
16.2 um  0.419 / 0.503                 2.629 / 2.773
12.96 um 0.336 / 0.391                 2.567 / 2.689
======== ============================= =============================

The top's own figure follows where the bumps fall against the block's
middle. With an odd count of bumps (32.4 and 64.8 um) one stands 2.16 um
from it and the top reads little. The analysis of both levels peaks at the
union-find table and the statistics banks (about 122 um up the block),
where the block alone reads 2.49% on VSS and 2.34% on VDD. At 40 um it
adds 0.55% there and fails 3% on VSS, more than the 0.44% that an even
load gives, because the memories load the straps unevenly. At 12.96 um,
the pitch derived for the point load, both figures pass with room.

Figures by level at 12.96 um
----------------------------

============================== ========= =========
level                          VDD       VSS
============================== ========= =========
block fed at each V9 array     2.336%    2.490%
top (sign-off, point loads)    0.336%    0.391%
sum                            2.672%    2.880%
both levels in one analysis    2.567%    2.689%
top at 25.92 um                0.650%    0.834%
both levels at 25.92 um        2.864%    3.003%
block fed at its strap ends    7.85%     8.06%
============================== ========= =========

The block's feed is 2,688 points a net, at most 1.08 um apart, generated
from the top's DEF (``signoff/lsl_top_feed.toml``). The end-fed figures
are run R21's and R22's, for the record. The top's power is 127.9 mW, the
block's own run's 126.9 mW with the shell's 1.0 mW. It is an estimate,
because the memories have typical views only. Its record check wanted
``power_mw`` in ``runs/signoff.csv``, which ``--only power --record``
wrote.

Not done
--------

Bumps were placed as points on the Pad straps, each the width of a strap,
with no pad opening or package. The ring's drop is the top's own, and the
analysis of both levels leaves the ring out. No current density was
judged, since the kit gives no limits.
