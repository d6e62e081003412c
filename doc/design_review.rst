Derby-LSL design review
=======================

The plan was reviewed before design work by readers with no part in it, who
worked concrete cases through it. A second reading of the plan and the
requirements added cases S1 to S5, and the specification work added D1 to
D3. Each row gives the failing case, its
severity, what the design does about it, and the bench run or flow step
that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Upper row A B C A D: the second lookup of A returns a label that
       is no longer a root, and a write to it loses a union.
     - serious
     - No entry is written unless it is a root. Labels linked in the row
       are flagged, and a pair with a flagged label is queued and settled
       by full finds in the flatten (specification, Labeler).
     - test=labels (labels against the model and a flood fill)
   * - R2
     - Flops on every macro pin stretch the statistics update over four
       edges; columns 10, 11, 13, 14 under one run count 2 instead of 4.
     - serious
     - Statistics banks and the union-find lookup have no output register.
       Banks are written one edge after the read with a one-deep bypass,
       and the lookup bypasses the two previous links.
     - test=gaps (one-, two- and three-cell gaps, statistics read back)
   * - R3
     - The previous-frame vote has no data path: holding objects for three
       rows needs 40,320 bits.
     - serious
     - The map is read twice per frame, a look-ahead and a completion
       pass, told apart by tdest.
     - test=logos (a static and a moving logo over several frames)
   * - R4
     - Nine level slots live at line 2r+2.
     - minor
     - Removed by R3: at most six slots are live.
     - test=workload
   * - R5
     - A skipped resolver applies the old remap table to new labels.
     - serious
     - The remap table is valid only after a complete run; a frame after
       an abandoned run is not dimmed.
     - test=vblank (0 to 10,000 cycles of vertical blanking)
   * - R6
     - After a reset or a size change the map mixes frames, and unknown
       tables make vo_rgb unknown.
     - serious
     - Map-valid flag, object valid vector in flops, no memory content
       used before it is written.
     - test=resets, and every run in the four-state simulator
   * - R7
     - A full-frame component overflows 63 bits of statistics.
     - serious
     - Count of 11 bits, all fields stop together at 2047 cells, the fold
       keeps the larger entry whole.
     - test=persist (all-persistent 3840 x 144 frame), test=wide (ticker band)
   * - R8
     - A core reset just after the core's acknowledge raises reg_ack during
       the reset, and the write is lost.
     - serious
     - The core reset reaches the register-port domain one flop sooner than
       the acknowledge and cancels it; a pending request is served after
       the reset.
     - test=regport
   * - R9
     - M6 and M8 are both horizontal and never cross; M6 does not cross the
       macros' M4 supply pins.
     - minor
     - M5 straps cross the macro pins; joins only where layers cross.
     - floorplan check in CI, sign-off grid and ir
   * - S1
     - Arch case A . B . C . C . A: linking the unflagged side under a
       flagged one makes B and C each other's parent.
     - serious
     - Only two unflagged labels are linked at once; every other pair is
       queued and the flatten drops pairs that share a root.
     - test=labels (arch mask)
   * - S2
     - After dropped output records the damaged map is declared valid at
       the next frame start, which is exactly the frame that reads it.
     - serious
     - Map-valid is set only at the end of a frame that wrote its whole map
       without a drop or an input error.
     - test=streams (output drop, then the next frame)
   * - S3
     - A core reset after reg_ack rose repeats the access, and the repeated
       acknowledge answers the next request.
     - serious
     - Once reg_ack has risen it stays high until reg_req falls, and that
       request is not passed to the core again.
     - test=regport
   * - S4
     - The border flag is lost for a large object that reaches only the
       bottom edge, because its entry saturates first.
     - serious for the change
     - The border flag is ORed into the entry on every update and every
       fold, even after saturation. This belongs to the border change.
     - not built: the border change comes as an ECO
   * - S5
     - The core reset's asynchronous assertion reaches reg_ack unsynchronized.
     - serious
     - The asynchronously asserted stage is followed by two ordinary reg_clk
       flops before it acts on any functional flop.
     - test=regport; sign-off crossings on the final netlist
   * - D1
     - Finds on the union-find table before a row's flatten have no bounded
       depth: links within one row can chain over half the row.
     - serious
     - The flatten first flattens the table in label order, then settles
       the queued pairs from roots read off the flat table.
     - test=labels (long runs over many upper labels)
   * - D2
     - The completion pass of the frame after a reset was tied to the
       previous frame, so every later frame discarded its own records.
     - serious
     - A pass belongs to the frame whose permit took its row 0, and unused
       permits are withdrawn at the frame end.
     - test=workload, test=streams
   * - D3
     - A vi_fs that cuts off the last row's completion left the resolver's
       objects and the map-valid flag as they were.
     - serious
     - Such a frame start abandons the run (SHORT_VBLANK) and clears
       map-valid.
     - test=vblank (0 and 10 cycles of blanking)
