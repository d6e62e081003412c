R01 First route
===============

The placed database went through the clock tree, global route and detailed
route for the first time. The clock tree met its bound (clk 8,788 sinks,
latency 277 to 289 ps, 12 ps of skew; reg_clk 64 sinks, 1 ps) and the repair
after it closed setup and hold at both corners on placement estimates. Global
routing ended without overflow. Detailed routing did not converge::

    [INFO DRT-0199]   Number of violations = 631.
    [WARNING DRT-9910] 631 violations are left after 5 rounds; this layout does not close.

The final report then stopped at extraction, so no GDS was written::

    [ERROR RCX-0577] 137 faults of the layout; no parasitics are kept.

Diagnosis
---------

Of the 631 markers, 592 lay on M4 along one line, x = 164.29 to 164.36 um,
which is the pin edge of ``u_stats3`` and ``u_remap`` (fakeregfile_128x64, R0,
pins west). The markers were spacing faults between pin wires and the macro.
The same master in the same orientation at x = 131.822 um (``u_uf_table``,
``u_stats0``) had 16. The pins are 24 nm squares at the edge, and the M4
obstruction starts 100 nm inside. At x = 164.256 an M5 track runs 12 nm inside
the edge, right over the pins, so the router reached them by vias whose M4
enclosure reached the gap in front of the obstruction. At x = 131.822 the
nearest M5 track runs 2 nm outside the edge.

The other 18 markers were on M8 and M9, between the VDD and VSS straps of
each pair. Straps of 1.6 um need 1.0 um of spacing along a long run in the
technology LEF, and the grid had 0.4 um.

Fix
---

Every column with its pins on the west edge is moved west by less than one
M5 pitch, so that the nearest M5 track runs 2 nm outside its pin edge. The
top mesh straps get 1.0 um of spacing. Both go into the next run (R02).

======================== ========== =========
figure                   before     after
======================== ========== =========
router violations        631        28 (R02)
violations at u_stats3,  592        0
u_remap pins
M8/M9 supply spacing     18         0
======================== ========== =========
