R29: the seven-row derivative's first synthesis, placement, layout and sign-off
===============================================================================

Run R29 took ``lsl_f7`` from its patched RTL through synthesis, placement,
the S5 maps, the whole layout and two sign-off runs, on commit bfd42e7 (the commits up to
40829b6 changed make rules and tools, not the design) with
``signoff`` 1.6d. The layout used the base's settings unchanged
(``flow/f7.mk`` includes ``flow/config.mk`` and names only the netlist), and
the base's figures beside it are those of the release 1.6 run R27, read from
its databases.

Synthesis and placement
-----------------------

Synthesis took 33,775 cells (the sign-off's count) against the base's
32,264, and the synthesized area with macros rose from 16,194.7 to
16,388.3 um2. The netlist is flat, so only the feather's registers can be
counted by unit: 1,148 against 867. Placement took 36,515 standard cells
against the base's 34,922 (both without taps, fill and macros), at 57.9%
utilization against 57.2%.

The maps were read before anything else (``make f7-maps``, then
``scripts/region_density.tcl`` and the flow's placed report on both):

=============================== ================= =================
figure                          base (R27)        ``lsl_f7``
=============================== ================= =================
streets, cell density of rows   44.2%             44.3%
south band                      30.5%             32.3%
trial route, first pass         4,897 tracks over 5,894 tracks over
trial route, end                1 track, 1 edge   6 tracks, 6 edges
worst setup, placed, ideal      +24.5 ps          +11.4 ps
=============================== ================= =================

The density map shows S5 as in the base, sparse in its upper half and
green to yellow at its mouth. The new cells went to the south band below
S5 and S4, which turned from blue to yellow there. The congestion map has
the same vertical bands out of S5's mouth as the base, a little redder at
the mouth. Neither map showed a cause for padding at the macro pins or for
holding the feather's registers to S5's mouth, so neither was tried, and
detailed routing was started on the placement as it came.

Layout and sign-off
-------------------

``make f7-gds`` ran from placement to GDS in 68 s on 8 threads, with no
router violation and no antenna violation. The first sign-off run
(``signoff run signoff/lsl_f7.toml -j 10 --out build/signoff-f7``, 717 s)
passed 28 checks and failed ``frozen`` and ``faults``, because the base's
final DEF had not been built in this build folder, and ``record``, because
``runs/signoff.csv`` had no row for the derivative. After ``make gds`` built
the base, the second run passed 30 checks and failed only ``record``::

    SIGNOFF FAIL lsl_f7 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

=============================== ================= =================
figure                          base (R27)        ``lsl_f7``
=============================== ================= =================
setup at SS                     +45.8 ps          +26.3 ps
hold at FF                      +8.8 ps           +9.9 ps
labeler decision at SS          +47.9 ps          +45.7 ps
hold at macro inputs, FF        +14.4 ps          +14.8 ps
cell area                       6,257.8 um2       6,525.5 um2
routed utilization              59.0%             59.9%
cells routed                    40,817            42,991
wire length                     254,967 um        265,020 um
power (estimate)                126.9 mW          127.4 mW
coverage, lines and branches    99.2%, 98.0%      99.2%, 98.0%
mutants, all and control        29 of 30          29 of 30, 19 of 20
=============================== ================= =================

The labeler decision and the macro input hold are the router's extraction
(``scripts/macro_clock_report.tcl`` on each routed database, SS and FF). The
macro-clock report's own check of pins against their wrappers' mean, which
is the low-power revision's, fails on the statistics banks in both the base
and the derivative (16 to 21 ps) and is not a check of these two.

The mutant runs left two survivors: ``u_labeler.flatten_wmask[12]`` stuck
at 1, the base's known survivor H5, and survivor 94, the generation check
of the feather's blanking fetch (``pipe3[7*q] == req_gen[p]`` stuck at 1 in
``land_have``), which the base's draw did not pick. Run R28 gives what was
done about it.

The derivative's own checks (scan shift, four-state reset with ID 4C534C01
and CONTROL 0, macros against the base's final layout), the floorplan and
constraint checks of the placed and routed layouts, and the equivalence of
the routed netlist with the patched RTL (exit 0 in 11 s, and its fault run
found unequal) passed. The routed layout has SLVT on 1,100 of 42,991 cells
(2.6%).

Not done here: the ``--record`` run that writes the derivative's row into
``runs/signoff.csv``, and the release run (R31).

Worst setup paths by group
--------------------------

The derivative closed 19.5 ps below the base on the same floorplan, which
the figures above do not explain. Both worst paths, read from the
sign-off's SS setup reports of function mode (the derivative's from this
run, the base's from the release 1.7 run R31), are the statistics banks'
read-to-write path between two macros, through the count adder:

============== ========================================== ===================================
group          ``lsl_f7``                                 base
============== ========================================== ===================================
``clk``        ``u_stats3`` to ``u_stats0``, +26.3 ps;    ``u_stats1`` to ``u_stats0``,
               then ``u_stats0`` to ``u_stats2`` +27.9,   +45.8 ps; then ``u_stats1`` to
               +31.0 ps, ``u_stats1`` to ``u_stats0``     ``u_stats2`` +47.9 ps, the label
               +33.0 ps                                   table to ``lab_label[6]`` +52.4 ps,
                                                          ``s_axis_tvalid`` to the pin
                                                          buffer +54.0 ps
``reg_clk``    ``core_req`` to ``scan_out[15]``,          ``reg_rdata[25]`` to its port,
               +1,743.8 ps                                +1,722.1 ps
path delay     ``core_req`` to the request synchronizer,  the same path, +645.2 ps
(crossings)    +654.3 ps
============== ========================================== ===================================

On the worst path of each, the data path from the launching bank's clock
pin is 788.3 ps against 786.0 ps, so the logic gave 2.3 ps. The rest is the
clock tree: the launch clock arrives 11.2 ps later (339.0 against 327.8
ps), the capture clock 5.0 ps later, and the common-path pessimism removal
gives 8.8 ps against 19.8 ps, because the derivative's launch and capture
branches share only the root buffer where the base's share three levels.
Neither the new divider nor the fourteen landing words is on a worst path
of any group.
