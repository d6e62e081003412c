R17: the compact derivative's layout and sign-off
=================================================

Run R17 laid out release 1.0's netlist in the derivative's outline, 223.02 x
119.07 um (433 rows, 26,555 um2), with the base's flow and scripts at 8
threads, and signed it off. The base's figures beside it come from its
layout as rebuilt here, whose digests match ``runs/base_layout_digest.txt``.

Placement
---------

Before the derivative's placement was judged, the base's placed cells were
measured by region (``make compact-regions``, scripts/region_density.tcl):

============ ========== ============== ============ ============== ============
region       base rows  base cells     compact rows compact cells  compact
                        placed, routed              placed, routed routed
============ ========== ============== ============ ============== ============
streets      4,993 um2  2,208, 2,645   4,993 um2    2,513, 3,009   60.3%
pockets      343 um2    131, 144       343 um2      120, 126       36.9%
south band   11,412 um2 3,485, 3,596   6,771 um2    3,173, 3,295   48.7%
all rows     16,748 um2 5,824, 6,385   12,107 um2   5,806, 6,430   53.1%
============ ========== ============== ============ ============== ============

The density at placement went from 44.2% to 50.3% in the streets and from
30.5% to 46.9% in the south band. The lowest 21.06 um of the base held
893 um2 of cells, 149 um2 of them at the west and east ends, and the rest
moved up. The first placement used the base's density target of 0.60. Its
density map (``r17/compact_placed_density.png``, beside
``r17/base_placed_density.png``) shows the streets near the target and the
south band below it, with the near-empty ends of the base's south band
gone. The congestion map (``r17/compact_placed_congestion.png``, beside
``r17/base_placed_congestion.png``) runs hottest in the south band west of
the centre, where the pixel path meets the register port, and shows no
hot spot at the macro pin edges. A trial global route of the placement
overflowed on 2 gcell edges (the base's on 1), so the target stayed at 0.60
and no cell was padded.

The placed timing with ideal clocks missed by 18.7 ps on two outputs,
``scan_out[0]`` and ``[1]``, whose last flops stand in ``u_front`` at the
west end, 150 um from their pins: an unbuffered wire that the repair after
the tree buffers. Every register-to-register path met.

Tree, global and detailed route
-------------------------------

=========================== ================ ================
step                        base             lsl_compact
=========================== ================ ================
setup before tree repair    -50.0 ps         -66.7 ps
hold buffers at the tree    4,100            4,363
setup after global route    +35.1 ps         +20.0 ps
hold buffers at global rt.  1,106            1,057
global route overflow       0                0
router violations           0                0
=========================== ================ ================

The flow took 36 s from global route to GDS. The routed layout is drawn in
``doc/lsl_compact_layout.png`` (``make compact-picture``): the base's band
and streets over a south band of 30.8 um that the cells now fill from the
west edge to the east.

.. image:: ../doc/lsl_compact_layout.png
   :width: 700

Sign-off
--------

The first whole sign-off failed on one figure: static drop of VSS 8.43%
(59 mV) at ``u_resolver.u_objects.u_macro``; the next worst point was
21.3 mV. The grid counts from the core's bottom and the band from its top,
so in the shorter core the grid moved 0.53 um up against the table. The
stacked M6 pair of VSS and VDD, which crossed the table's bottom edge in the
base (21 V5-V6 cuts of VSS over the table), now ran 0.16 um below it, and
the table's VSS reached M9 only through the M6 strap at its top edge, which
lies next to an M8 VSS strap and has no stack:

::

    base     objects 149.036 39.024 163.666 45.024   VSS M6 stacked to M9 at y 39.393 (inside)
    compact  objects 149.036 17.952 163.666 23.952   VSS M6 stacked to M9 at y 17.793 (below)

The table's drop below the band became a setting (``LSL_OBJECTS_DROP``,
8.0 um by default), and the derivative sets 8.54 um, two rows more, which
puts the stacked pair 0.38 um inside its bottom edge as in the base. The
base rebuilt with the changed script gave the same layout digests. The
drop fell to 2.55% (VSS) and 2.39% (VDD).

The recorded sign-off then passed (``signoff run signoff/lsl_compact.toml
--record``, 466 s): ``SIGNOFF PASS lsl_compact: 30 passed; not applicable:
antenna, rebuilt, levels, record``.

=========================== ================ ================
figure                      base (R16)       lsl_compact
=========================== ================ ================
die                         31,252 um2       26,555 um2
utilization placed, routed  57.2%, 59.0%     67.4%, 69.8%
setup at SS                 +45.8 ps         +27.4 ps
hold at FF                  +8.8 ps          +10.7 ps
clock skew                  28.1 ps          25.5 ps
port skew (bar 47.1 ps)     17.1 ps          17.2 ps
clock slew at TT (bar 60)   57.7 ps          59.99 ps
static drop                 2.49%            2.55%
power at the workload run   126.9 mW         127.0 mW
SLVT share, routed          4.7%             4.8%
=========================== ================ ================

The labeler decision, the union-find read to ``lab_label``, has +82.0 ps at
SS (the base's +52.4 ps in run R07), and the worst hold at a macro input is
+12.5 ps at FF (``u_uf_table`` write data bit 40). The worst setup path
runs from ``u_stats3``'s read to ``u_stats0``'s write data, as in the base,
and the worst hold is a scan path into ``u_labeler.u_queue.key[5][8]``. The
clock slew passes by 0.01 ps at a leaf of the map reader's pin buffer
(``u_map_in.u_pin_buffer.entries[0][17]``), so a later change to the
derivative's tree or placement may break it.

Worst drop by region, from the sign-off's voltage files:

============ ======== ========
region       VDD      VSS
============ ======== ========
streets      16.7 mV  17.9 mV
pockets      3.8 mV   3.9 mV
south band   5.7 mV   6.8 mV
macros       16.3 mV  17.3 mV
============ ======== ========

The drop is set by the regfile columns and their streets, as in the base,
and the denser south band adds little, so no strap was added.

The spare groups stand 4.3 to 5.0 um from the centres of their units
(scripts/spare_places.tcl), against 4.2 to 5.0 um in the base. The own
checks passed on the routed netlist: scan shift through all 16 chains
(8,830 flops) and the four-state reset. The floorplan check passed on the
placed (67.4%) and routed (69.8%) layouts, and failed as it must on the
base's placed layout (the sign-off's fault run). The placed netlist was
proved equal to the RTL (exit 0, 8 s), and the early sign-off passed.

Not checked here: the derivative's hand-off views, which run R18 builds, and
the release bars, which run R18 applies.
