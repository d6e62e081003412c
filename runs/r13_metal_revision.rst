R13: the metal-only revision, first layout and sign-off
=======================================================

Run R13 made ``lsl_metal`` on the base rebuilt from the release 1.2 sources
(commit 7f51b11, base netlists equal to release 1.0's) and signed it off
alone, with the scripts of commit 14eea9f. The
revision changes five spare gates and eleven nets on M1 to M4 and passes
every check but ``record``, which fails as it must for a configuration
without a row in ``runs/signoff.csv``.

The plan
--------

``eco/metal_plan.py`` found the nets by function in the base's routed
netlist. The written ``DIM_ENABLE`` register is fed by an AO32 whose two
terms are the write of index 1 and the hold, both gated by the inverted
reset. The core reset leaves ``u_core_reset`` through an AND with the test
bypass and fans out through 16 buffer and inverter nets, 3 to 26 loads
each. The read data register's bits 0 and 1 are fed by AO32s whose first
term is the read data, the read strobe and the inverted write. Two nets
decode a non-zero index (1 and 11 loads), and the plan taps the one with a
single load.

======================== ====== ========================== =============
spare                    group  joins                      distance (um)
======================== ====== ========================== =============
spare_regs_NOR2x1_2      regs   DIM_ENABLE reset term      11.72
spare_regs_INVx1_0       regs   DIM_ENABLE reset term      16.04
spare_regs_INVx1_1       regs   ID index decode            20.20
spare_regs_XOR2x2_0      regs   ID bit 0                   19.12
spare_regs_XOR2x2_1      regs   ID bit 1                   20.68
======================== ====== ========================== =============

How the wiring was found
------------------------

First the router made the change as an ordinary ECO on the routed
base: incremental global route, the spare's input joined to a reset copy,
detailed route. It rerouted the reset copy whole (125 of its 146 shapes
removed, 228 added) and changed the wiring of 171 nets, clock nets among
them. That is the fault of review finding E3, so the change is routed in a
scratch layout instead, with every other wire held as special wiring.

The first scratch layout gave each net that gains a pin a branch to its
nearest old pin. The router stopped with DRT-0073 (no access point for
``_37820_/C``), because the held net's own via sat on that pin and the
router counts held special wiring against a pin. With the held nets still
connected to their pins, the same error came back on pins of held nets.
The layout that routed holds the nets without their pins, and a net that
gains a pin gets a branch to a tap on its own wire: a 144 nm pin in a gap
opened in its nearest M2 to M4 segment.

The router then routed the 10 branch nets in seconds with 89 vias, all on
M2 to M4 with pin access from M1. Its report lists violations only between
held shapes and the unconnected pins, which are not in the final layout,
and end-of-line spacing between each tap branch and the ends of its own
gap, which are one net after the splice.

================== ====== ====== ======= ======= =============================
net                pins   kept   removed added   note
================== ====== ====== ======= ======= =============================
net2725            23     180    0       7       reset copy; tap on M4, 0.6 um
                                                 from the NOR2 input
_12822_            3      7      0       20      index decode; tap on M2,
                                                 15.3 um from the inverter
_31119_            2      0      5       24      old next state, now into
                                                 the NOR2
_12825_            2      0      7       15      bit 0 read data, now into
                                                 the XOR2
_12841_            2      0      11      20      bit 1 read data, now into
                                                 the XOR2
spare_regs_low     33     129    17      0       eight spare inputs left
five new nets      2-3    0      0       11-24
================== ====== ====== ======= ======= =============================

The five new nets are ``metal_dim_enable_set_n`` (NOR2 to INV),
``metal_dim_enable_next`` (INV to D), ``metal_id_address_zero`` (INV to
both XOR2) and ``metal_id_read_data_0`` and ``_1`` (XOR2 to the AO32s), so
the eleven rerouted nets are those and ``net2725``, ``_12822_``,
``_31119_``, ``_12825_``, ``_12841_`` and ``spare_regs_low``.

New shapes by layer: 18 V1 landings, 65 on M2, 111 on M3, 72 on M4, 24 V2
and 47 V3. Every removed shape lies on M1 to M3 or V1 to V3.

Sign-off and own checks
-----------------------

``signoff run signoff/lsl_metal.toml`` (8 minutes):

::

    PASS  frozen       16 of 16 items passed
    PASS  goals        5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  faults       4 of 4 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for lsl_metal: run once with --record, and commit it
    figures: ... power_mw=126.89 period_ns=0.94118 setup_slack_ns=0.045762 hold_slack_ns=0.008399 ...
    SIGNOFF FAIL lsl_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The goal on rerouted nets reads 11. The base digests passed (42 layers and
14 place bands), the mask list names V1, M2, V2, M3, V3 and M4 (M1 is
unchanged, because every V1 landing lies on a cell's pin), and the own
checks pass: scan shift through all 16 chains, the four-state reset check
with ``ID`` 0x4C534C02 and ``CONTROL`` 1, macro freeze, floorplan (59.0%,
SLVT 4.7%) and constraints.

The project's equivalence job first ended undecided (exit 2) after 741 s.
The revision keeps the base's register cell, named
``u_regs.dim_enable$_SDFFE_PP0P_``, while synthesis of the patched RTL names
it ``$_SDFFE_PP1P_``, and the checker pairs registers by name. With that one
register renamed in the copy that the job reads, it proved the netlists
equal in 11 s, and the fault run was found unequal in 84 s.

Timing
------

Worst slack is the base's in both modes (setup +45.1 ps at SS, hold
+12.3 ps at FF in the flow's own extraction; the sign-off reads +45.8 and
+8.4 ps). On the three registers that the new gates feed (``make
metal-timing``, function mode):

================================ ============ ============ ============ ============
endpoint                         setup, base  setup, rev.  hold, base   hold, rev.
================================ ============ ============ ============ ============
``u_regs.dim_enable`` D          +468.4 ps    +384.9 ps    +57.9 ps     +91.2 ps
``u_regs.core_rdata[0]`` D       +212.8 ps    +120.9 ps    +44.6 ps     +44.5 ps
``u_regs.core_rdata[1]`` D       +202.2 ps    +145.6 ps    +39.1 ps     +48.7 ps
================================ ============ ============ ============ ============

No hold repair was needed. Shift mode gives the same hold figures and
over 9 ns of setup slack.

Not checked here
----------------

The base digests were recorded from the base rebuilt in this run, whose
netlists equal release 1.0's. No GDS of release 1.0 is kept, so the digests
tie later builds to this one, not to a mask set.
