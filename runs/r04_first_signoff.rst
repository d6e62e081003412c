R04 First whole sign-off
========================

With stacked macros two M4 pitches apart, detailed routing closed with no
marker, the final report extracted the layout and the GDS was streamed. The
whole sign-off run took 25 minutes and failed six checks::

    FAIL  structure    fail unread_input: 33 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 1627 crossings with no [[crossing]] entry
    FAIL  drc          fail rule/M7.W.2: 68 of 'Max. horizontal width of M7 : 640nm'
                       fail rule/V6.S.1-2-3: 749 of 'Min. spacing between V6 : 45nm'
    FAIL  clocks       fail slew/func/TT: 96.968 ps (at most 60), u_map_in.u_pin_buffer.entries[0][29]$_DFFE_PP_/CLK; 271 of 8852 pins over
    FAIL  ir           fail drop/VDD: 4.43 % (at most 3), 31 mV at u_stats.u_stats3.u_macro
                       fail drop/VSS: 4.9246 % (at most 3), 34.5 mV at u_stats.u_stats1.u_macro
    ERROR record       runs/signoff.csv has no row for lsl

Timing, electrical rules, routing, LVS, equivalence, power and the bench
passed. Setup slack at SS is +30.2 ps and hold slack at FF is +9.4 ps.

Diagnosis
---------

* The unread inputs are the write-data bits above bit 10, which no register
  field uses, and the spare bits 15:13 of each cell record. They are listed
  under ``[[allow]]`` with that reason.
* Most crossings were the register-port crossing and the two resets, which
  had no entries yet. The remaining 1,571 are ``rst_n`` reaching ``clk``
  flip-flops in function mode. Synthesis merged the test-mode bypass of the
  reset synchronizer into complex gates (``_34019_``, an OA222 with
  ``test_mode`` on one input), so ``test_mode = 0`` no longer cuts ``rst_n``
  structurally, although it does logically.
* Both DRC rules come from the stacked vias from M6 to M9. The vias used the
  wide V6 bars of the ``M7_M6widePWR1p152`` rule, 34 nm apart, and an M7
  landing as wide as the 1.6 um M9 strap.
* The slow clock pins sit on leaf nets that span the streets, such as
  ``clknet_leaf_228_clk`` (BUFx8, 28 sinks, 37 um of wire over 27 um of
  street height in S4).
* The drop is regional. Cells in S4 next to ``u_stats3`` see 24 mV, against
  2 mV for the median cell. The six regfiles draw 53 mW between two M9
  straps 21.6 um apart, and each regfile is crossed by a single core M5
  strap of its net.

Fix (R05)
---------

The stacked vias use single cuts at 0.114 um with at most five columns. M9
straps are 10.8 um apart. The macro grid gets its own M5 straps at 1.08 um.
The clock tree clusters at most 24 sinks within 15 um. ``[[allow]]`` and
``[[crossing]]`` entries were added to the sign-off configuration, and the
next whole run records its figures.

============================ ========
figure                       R04
============================ ========
setup slack func SS          +30.2 ps
setup slack func TT / FF     +148.9 / +208.4 ps
hold slack func FF           +9.4 ps
hold slack func SS / TT      +18.8 / +12.2 ps
clock skew, port skew        57.6, 43.3 ps
clock slew at TT             97.0 ps
IR drop VDD / VSS            4.43 / 4.92 %
power                        126.7 mW (113.9 in macros)
DRC markers (judged)         817
router markers               0
cell area, utilization       6,380 um2, 59.4 %
============================ ========
