R20: hand-off views from the signed-off parasitics
==================================================

Until now ``make handoff`` extracted each configuration's SPEF itself, with
the router's extraction of the DEF, and wrote the timing models from it.
The base's sign-off run (``build/signoff-full``, SIGNOFF PASS, on the DEF
with digest ``0119bb9c``) extracts the same DEF with OpenROAD's extractor,
and its SPEF gave different models. The difference was traced on
``build/flow/final/lsl.def`` by changing one part of the set-up at a time
and summing the capacitance of every net in the SPEF.

Cause
-----

The capacitance depends on the extraction engine alone. With the sign-off's
set-up (the SRAM cell LEF added, the sign-off's cut resistances, no flow
layer values, no ``set_cmd_units``) the router's extraction wrote exactly
the hand-off's SPEF, 40.063 pF, and with the hand-off's set-up OpenROAD's
extractor wrote exactly the sign-off's, 36.514 pF. The layer values and the
cut resistances change only the resistance, and the coupling threshold
only moves capacitance between ground and coupling.

================================================ ============= =============================== ============ ====================
Extraction of the base DEF                       All nets (pF) ``clknet_1_1__f_clk`` (fF, ohm) ``clk`` (fF) ``scan_in[12]`` (fF)
================================================ ============= =============================== ============ ====================
router, hand-off set-up (released)               40.063        9.475, 1,318                    6.187        18.170
router, SRAM LEF, sign-off cuts, no layer values 40.063        9.475, 1,318                    6.187        18.170
router, coupling threshold 0.001 or 1 fF         40.063        9.475, 1,318                    6.187        18.170
OpenROAD, hand-off LEFs, no cut resistance       36.514        9.968, 1,067                    6.585        20.443
OpenROAD, as above with the flow's layer values  36.514        9.968, 1,067                    6.585        20.443
OpenROAD, SRAM LEF and the sign-off's cuts       36.514        9.968, 1,328                    6.585        20.443
OpenROAD, the sign-off's database and set-up     36.514        9.968, 1,328                    6.585        20.443
OpenROAD, coupling threshold 0.001 fF            37.203        10.010, 1,328                   6.585        20.443
OpenROAD, coupling threshold 1 fF                36.503        9.968, 1,328                    6.585        20.443
================================================ ============= =============================== ============ ====================

So the two extractors read the same rules differently. Over the block the
sign-off reads 8.9% less capacitance than the router (median 14% less a
net, 16% less on the 28,792 nets under 0.5 fF), while on long nets it
reads more, 5 to 8% on the clock trunks and 12.5% on ``scan_in[12]``,
whose coupling rises from 12.5 to 14.9 fF. The earlier statement that the
sign-off reads about 10% more holds for those nets only, not for the whole
block. Both extractions give ``clknet_1_1__f_clk`` the same resistance
within 1%. Note that the router's extraction without the flow's layer
values also gave 1,318 ohm here, although it warned that it guessed the
resistance. The sign-off's SS, TT and FF SPEFs are one file, since the kit
has one set of rules.

Fix
---

``make handoff`` no longer extracts. For each configuration it first reads
that configuration's sign-off folder (a make variable each, such as
``HANDOFF_BASE_SIGNOFF``, set to ``build/signoff-full`` by default), and
fails unless its report says PASS or OPEN, names the configuration, and
lists the digest of the DEF that is handed off, and unless the folder
holds the SS, TT and FF parasitics. Each corner's SPEF is then copied into
the hand-off folder as ``lsl_SS.spef``, ``lsl_TT.spef`` and ``lsl_FF.spef``,
and that corner's model is written in a session of its own that reads it.
A session fails if a driver with a load has no parasitics or only part of
them. The abstract
now marks ``clk`` and ``reg_clk`` with ``USE CLOCK``, and the hand-off fails
if the written LEF does not. It differs from the old abstract in those two
lines only.

Arcs before and after
---------------------

Base models at 40 ps of input transition and 10 fF of load, from
``scripts/compare_models.py`` (before: the released hand-off models; after:
the models from ``build/signoff-full``'s parasitics). Times in ps.

====== ================================ ======= ======= =======
Corner Arc                              Before  After   Change
====== ================================ ======= ======= =======
SS     ``clk`` insertion, late            314.5   315.8    +1.3
SS     ``reg_clk`` insertion, late        131.2   131.6    +0.4
SS     ``clk`` to output, latest          552.6   545.6    -6.9
SS     setup at inputs, largest            56.9    51.3    -5.6
SS     hold at inputs, largest            212.0   212.3    +0.2
SS     setup at ``scan_in[12]``           -95.6   -82.0   +13.7
SS     hold at ``scan_in[12]``            177.4   165.5   -11.9
TT     ``clk`` insertion, late            224.8   226.9    +2.1
TT     ``clk`` to output, latest          381.6   385.9    +4.3
TT     setup at ``scan_in[12]``           -72.8   -60.1   +12.7
TT     hold at ``scan_in[12]``            132.3   121.1   -11.2
FF     ``clk`` insertion, late            176.2   178.5    +2.2
FF     ``reg_clk`` insertion, late         70.6    70.9    +0.2
FF     ``clk`` to output, latest          297.5   298.8    +1.3
FF     hold at inputs, largest            123.6   124.0    +0.4
FF     setup at ``scan_in[12]``           -58.4   -47.3   +11.1
FF     hold at ``scan_in[12]``            107.7    97.9    -9.8
====== ================================ ======= ======= =======

Over every arc of the base, the change at SS runs from +0.3 to +2.4 ps on
insertion, from -7.6 ps (``vo_rgb[32]``) to +9.0 ps (``scan_out[4]``) on
clock-to-output, and from -12.7 to +13.7 ps on setup and -11.9 to +12.2 ps
on hold (``scan_in[12]`` and ``scan_in[13]``). The FF ranges are smaller
(insertion up to +2.2, clock-to-output -2.6 to +6.1, hold -9.8 to +5.9).
The compact derivative's models, from ``build/signoff-compact``, moved by up
to 8.3 ps on clock-to-output and 7.4 ps on setup at SS.

Checks seen to fail
-------------------

The check of the sign-off folder printed a FAIL line and stopped on each
bad input given to it: a folder with no report (``build/signoff-eco``), a
report that says FAIL (``build/signoff-fast``), the base's DEF against the
derivative's sign-off, the base's sign-off named for the derivative, an
empty SS SPEF and a cut-off report. The derivative's SPEF read on the base's
DEF left 17,796 drivers partly unannotated, and a copy of the base's SPEF
without ``clknet_1_1__f_clk`` left its driver with a load and no
parasitics. Both sessions failed. The released abstract failed the clock
pin check for both clocks.

Not done
--------

* The whole ``make handoff`` was not run. ``build/signoff-eco`` has no
  sign-off yet, and the reports in ``build/signoff-fast``, ``-lp`` and
  ``-metal`` say FAIL (their record check finds no row in
  ``runs/signoff.csv``), so the hand-off now stops at the border change
  and would stop again at the grade. The recipe for base and
  compact alone was run into a scratch folder (28 s for both), and
  ``build/handoff`` still holds the released views.
* The trial top's flat-against-model check, which is meant to fail on the
  released models, was not run here.
* 346 drivers per corner of the base (344 of the derivative) have no
  parasitics in the sign-off's SPEF, and none of them has a load (90 pins
  on no net, 256 nets with no sink). The router's SPEF left out 313 of
  them too.
* OpenROAD's own model writer, given the same SPEF, wrote scalar tables
  without a minimum period and 12 ps less insertion. The models are still
  written by the router, and that difference was not followed up.
