R03 Further router passes
=========================

The abutting columns removed the slivers, and the first router call ended
with 2 markers. Neither further pass removed them::

    [WARNING DRT-9910] 2 violations are left after 6 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: net:_10081_ inst:u_gain.u_gain_row1.u_macro
        bbox = (189.2300, 97.0080) - (189.2540, 97.0560) on Layer M4

Both lay at the seam between two stacked fakeram_256x64 macros (``u_gain_row0``
over ``u_gain_row1``, and ``u_gain_row2`` over ``u_gain_row3``), where a pin
wire of the upper macro met the top edge of the lower one.

Fix
---

Stacked macros now stand two M4 pitches (0.096 um) apart, which keeps both on
the M4 pin tracks and gives the seam its own free tracks (R04).

================= ======= =======
figure            before  after
================= ======= =======
router violations 2       0 (R04)
================= ======= =======
