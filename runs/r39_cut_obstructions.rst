R39: cut obstructions in the abstract, and the trial top laid out again
=======================================================================

Run R39 answered a report of V4 spacing faults in the trial top of release
1.11 (run R38): the top's GDS broke V4.S.1-2-3 (33 nm) at (36.492, 6.516),
(40.764, 6.516) and (49.260, 6.516) um, and probably more. It ran on a
replaced machine, in an empty build folder, on the machine's 15 cores with
``signoff`` 1.6d.

Steps
-----

=========================================== ========= ==================================
step                                        verdict   note
=========================================== ========= ==================================
base layout (``make gds``) from commit      PASS      layout digests as recorded
d96581f                                               (``make base-digest``)
base sign-off                               PASS      30 checks; +26.2 ps, +13.0 ps
base hand-off views, as before              PASS      the base's alone
trial top layout on those views             PASS      the faulty top, kept aside
cut spacing deck on that top                FAIL      4 pairs on V4, listed below
base hand-off views with cut obstructions   PASS      first with each cut whole
trial top layout on them                    FAIL      no access point at 10 pins
base hand-off views, cuts split along pins  PASS      418 boxes, 28 cuts split
trial top layout on them                    PASS      no router violation
trial top sign-off                          PASS      31 checks, own decks ``pad``
                                                      and ``cut_spacing`` among them
trial top drc with ``--seed 2``             PASS      80 of 400 windows
top own checks, slice mutant, floorplan,    PASS
constraints, feed points, Pad rules, cut
spacing
top flat timing against the models          OPEN      listed: rst_n +136.9 ps,
                                                      reg_rst_n +94.3 ps at SS
block drop fed from the top, both levels,   PASS
twice the bump pitch
top and block drop sum                      OPEN      listed: VSS 2.564% + 0.474%
                                                      = 3.039%
=========================================== ========= ==================================

The faults
----------

The project's cut spacing deck (``rules/cut_spacing.drc``), run over the
whole of the top laid out on run R38's views, found four pairs on V4 and
none on V2, V3 or V5 to V9:

================== ========================= ===========================
block pin          top's via (um)            block's via (um)
================== ========================= ===========================
``scan_in[0]``     36.480 6.480 36.504 6.504 36.480 6.528 36.504 6.552
``scan_in[1]``     40.752, the same rows     40.752, the same rows
``scan_in[3]``     49.248, the same rows     49.248, the same rows
``scan_in[9]``     74.832, the same rows     74.832, the same rows
================== ========================= ===========================

Each block pin on the south edge is an M5 shape 0.084 um long from the
outline; the block's router lands its V4 at 0.048 to 0.072 um, and the
top's router, which saw no cut in the abstract, put its own V4 at the
outline, 24 nm below. The block's GDS alone has no pair under the limit
(the same deck on the base's GDS). The pin names come from the abstract's
pin positions (block x of 26.544, 30.816, 39.312 and 64.896 um).

The fix and its first try
-------------------------

``scripts/abstract_cuts.py`` adds to the abstract, on V1 to V8, every cut
of the block's GDS within 0.3 um of the outline, and the outline inset by
0.3 um as one rectangle a layer. With each cut given whole, the top's
global route stopped: the router found no access point at 10 pins
(``m_axis_tdata[21]``, ``[28]``, ``[36]``, ``[53]``, ``m_axis_tready``,
``reg_clk``, ``reg_rdata[1]``, ``[13]``, ``[24]`` and ``scan_in[14]``).
Each has a V5 cut of the block across the pin's inner end (for
``reg_clk``, the pin runs to 0.084 um and the cut from 0.064 to 0.096 um).
The router's pin access alone was then run on the top's tree database
with five versions of the abstract. With every cut obstruction, and with
only the inner rectangles left out, the same 10 pins were shut; with no cut
obstruction, with the cuts that touch a pin left out, and with only the
cuts that lie partly on a pin left out, none was. Splitting each such cut along the pin's edges, so
that its pieces together are the cut, left no pin shut, and the script
does that: in the base, 28 cuts split, 418 boxes in all (V2 10, V3 94, V4
185, V5 100, V6 29, none on V1, V7 or V8).

Trial top
---------

Laid out again on the base's views of this run, the top passed its
sign-off with 31 checks (``own/pad`` and ``own/cut_spacing`` among the drc
items) and the fault ``top_via_beside_block_via`` (a V4 cut added 24 nm
from the block's at ``scan_in[0]``, which the deck flags against both the
block's via and the top's own via below it). Setup +28.1 ps at SS, hold
+8.9 ps at FF, 125.6 mW and 0.47% of drop on VSS, as in run R38, and
the same wire length to 0.1 um (10,788.7 um). The deck counts 1,249,532 cuts on V2
to V9 with none under the limit and none overlapping. Top wires and vias
still reach into the block's outline on its pins (at most 0.077 um, 46
V4, 44 V3, 14 V5 and 10 V6 cuts), now at the kit's spacing from the
block's.

The top was then laid out once more from commit 739c272, with the
committed scripts, whose changes since the first pass were comments: the
abstract came out byte for byte the same, the top's DEF too, and its
sign-off passed again with the same figures.

Not run
-------

The other configurations were not laid out, signed off or given hand-off
views in this run; their views of run R38 have no cut obstructions. The
kit's deck was reported to miss some gaps between short edges of cuts:
pairs of cuts drawn end to end, side by side, corner to corner and offset
on V2 to V6 and V8 were all flagged by it and by the project's deck.
Whether the ``--seed 2`` windows held the first of the four places was not
checked here.
