Derby-LSL integration notes
===========================

``lsl`` is delivered as one hard block with its own supply grid up to M9.
This page is for the chip team that places it: what the block expects at
its edges, what it hands over, and why the floorplan looks the way it does.
Port behaviour and registers are in the Derby-LSL interface document, and
the function in the Derby-LSL specification.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff/``:

============ ==================================================================
view         contents
============ ==================================================================
GDS          the routed block with its cells as instances, macros as the kit's
             abstracts
LEF          the abstract that the layout tool writes from the routed
             database (its contents were not inspected here)
Liberty      one timing model for each corner (SS 0.63 V 100 C, TT, FF), each
             written in a session with only that corner loaded
netlist      the routed Verilog netlist with scan, without fill and taps
SPEF         parasitics extracted from the routed database; the kit has one
             set of extraction rules, so one file serves every corner
SDC          ``constraints/lsl_func.sdc`` and ``constraints/lsl_shift.sdc``
============ ==================================================================

The timing of the SRAM macros rests on typical-only Liberty with a 10%
derate, so every slack that runs through a macro is an estimate.

Edges and pins
--------------

Pins sit on the edges that the data flow asks for, so the top can route
straight to its neighbours:

========================= ======= ===========================================
ports                     edge    note
========================= ======= ===========================================
``vi_*``                  west    south band, below the macros
``vo_*``                  east    south band, below the macros
``m_axis_*``              north   over street S3, above the map writer
``s_axis_*``              north   over street S4, above the map reader
``reg_*``                 south   east of the centre
``clk``                   south   centre
``rst_n``, scan and test  south   west of the centre
========================= ======= ===========================================

Every port is registered next to its pin. Input budgets are 40% of the
period for video, 55% for the streams and 50% for the register port, taken
from the mean clock arrival at the block's registers. The top must
therefore deliver each input with the rest of the period, measured to that
mean arrival, and not to the ``clk`` pin.

Clocks and resets
-----------------

``clk`` (1.0625 GHz) and ``reg_clk`` (250 MHz) are asynchronous. The block
builds its own tree for each from the south-centre pin. Both resets are
asynchronous inputs, asserted at any time and released through the block's
own synchronizers, so the top needs no reset synchronizer for them. In
``test_mode`` the synchronizers are bypassed and the reset pins act
directly.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold the ``clk`` flops and chain 15 the ``reg_clk`` flops. ASAP7's scan flop
has only an inverting output, so a chain inverts once per flop, and a
pattern must be loaded with the polarity of its position. The chain lengths
and polarities are printed by the project's scan check.

Supply
------

VDD and VSS pins are the M9 straps of the block's top mesh. The static drop
limit of 3% per rail is the block's own share, measured from feed points on
those straps; the drop of the chip's grid above M9 comes on top and must be
budgeted by the top.

Channels and pin access
-----------------------

The design's risk was never timing but the sixteen macros' pins. Each big
row memory brings 128-bit words to one long edge on M4, and at 56%
utilization the macros take most of the north half of the die. The
floorplan answers this in three ways.

First, macros share streets. Two macros face each other across every
street, pins inwards, and the unpack logic of their words sits in the
street, so only the selected pixels, labels or levels travel south. Five
streets of 15.7 um remain after the macro columns, just over the 15 um that
one pack and unpack stage needs.

Second, pin access decides the exact macro positions. The macro pins are
24 nm squares on the edge, and the M4 obstruction starts 100 nm inside. A
column whose edge lay 12 nm inside an M5 track made the router reach its
pins by vias that hit the obstruction, and nearly all of the first run's
631 router markers sat on one such edge. Every column with its pins on the
west edge therefore stands so that the nearest M5 track runs just outside
its pin edge, and stacked macros stand two M4 pitches apart so that the
seam between them has free tracks.

Third, nothing but signals uses M7. The supply grid goes from M6 to M8 and
M9 through stacked vias, and M7 is left whole for the long wires over the
macros, which is where the look-ahead and completion passes cross from the
stream pins to the street logic.
