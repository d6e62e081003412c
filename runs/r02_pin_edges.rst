R02 Macro pin edges on the M5 grid
==================================

With the west-facing columns moved onto the M5 grid and the wider mesh
spacing, detailed routing fell from 631 to 28 markers. Global routing ended
with 96% at its tightest spot and no overflow.

The 28 that were left were of three kinds:

* 18 end-of-line faults on M5 between two signal nets, on the track 2 nm
  outside the pin edges of the regfile columns at x = 131.8 and 164.2 um.
* 5 faults on M4 in two slivers of 44 and 46 nm between ``u_luma_row1`` and
  ``u_pair_row``, and between ``u_label_row0`` and ``u_label_row1``::

      violation type: Metal Spacing
          srcs: inst:u_front.u_edge.u_luma_row1.u_macro inst:u_front.u_edge.u_pair_row.u_macro

  The shift had opened a gap between two abutting columns.
* 5 faults at the seam between the stacked gain rows, on their pin edges.

Fix
---

The columns east of a shifted one now move with it, so that back-to-back
macros still abut. A hook after detailed routing runs up to two further
router passes while markers are left, because the end-of-line knots are
local and the router's own report said a further call may close them. Both
go into R03.

================= ======= =======
figure            before  after
================= ======= =======
router violations 28      2 (R03)
================= ======= =======
