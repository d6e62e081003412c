R24: hold at scan_in[10..12], flat timing against the models
============================================================

The trial top's flat timing read the base's models as more optimistic than
flat timing on hold at ``scan_in[10]`` to ``[12]``, by up to 10.0 ps at TT
and 8.2 ps at FF (runs R21 and R22). The run was repeated on copies of the
inputs of the latest build (the top's final netlist and sign-off SPEF, DEF
digest ``2dabf97e``, the base's final netlist and sign-off SPEF, DEF digest
``0119bb9c``, and the hand-off's base models and abstract) with
``scripts/flat_timing.sh`` on four threads, and gave the figures of run
R22. No layout was changed. Three ways of writing the models were then
tried, each judged by the whole flat comparison at SS, TT and FF.

Cause
-----

The top drives ``u_lsl/scan_in[11]`` from its input buffer, a
``BUFx2_ASAP7_75t_SL``. Inside the block the pin's net is 17 ohm, then a
wire of 1,039 ohm with about 20.7 fF behind it, of which 10.2 fF is
coupling to the wire of ``scan_in[12]`` and 7.9 fF to that of
``scan_in[10]``. The three wires run side by side, so the three pins share
the fault. Flat, the timer reduces the whole net to a pi model of 1.1 fF,
1.15 kohm and 21.6 fF, and the buffer sees an effective load of 9.6 fF
(falling edge). The model gives the pin 22.5 fF, which the buffer then
sees as a lumped load. The model's hold table was characterized from an
ideal ramp at the pin, so its wire delay inside is shorter than flat, which
makes up for only part of the lumped load.

The hold path at TT, falling data, in ps (loads in fF):

===================================== ============ ===========
stage                                 model        flat
===================================== ============ ===========
top buffer, delay (load)              37.3 (22.5)  23.6 (9.6)
wire to the first hold buffer         2.4 + 14.8   22.5
slew at the first hold buffer         117.6        99.0
first hold buffer in the block        40.5         37.8
hold slack                            76.77        66.74
===================================== ============ ===========

The capture clock agrees within 1.3 ps. The model's hold constraint at the
pin, 120.6 ps, is its table at a clock slew of 18.9 ps and a pin slew of
68.2 ps. So the lumped load costs the top's buffer 13.7 ps, the model's
shorter wire gives back 5.3 ps and its slower slew adds 2.7 ps, about
11 ps against the 10.0 ps measured.

Attempts
--------

Each attempt was written for the base at SS, TT and FF from the sign-off's
parasitics, in a scratch folder. The table gives the model's slack less
the flat slack on hold (ps):

========================================== ======= ======= ======= ======= ======= =======
models                                     TT [10] TT [11] TT [12] FF [10] FF [11] FF [12]
========================================== ======= ======= ======= ======= ======= =======
released, as in run R22                    +6.57   +10.03  +9.44   +6.00   +8.21   +7.47
1: the top's slews and driver in the SDC   +6.57   +10.03  +9.44   +6.00   +8.21   +7.47
2: OpenROAD's own model writer             +13.87  +17.43  +13.46  +13.13  +15.15  +12.59
3: effective load as smallest capacitance  -10.83  -12.13  -11.42  -8.85   -11.23  -10.60
========================================== ======= ======= ======= ======= ======= =======

At SS only setup is compared. There the three pins read -6.86, -11.53 and
-11.43 ps with the released models and with attempts 1 and 3, and +30.45,
+23.55 and +30.38 ps with attempt 2.

1. The constraints for the models gave each data input the slew that the
   top's driver has flat (``set_input_transition``, rise and fall, min and
   max, 74.1 to 88.8 ps at ``scan_in[11]`` at TT), and in a second set the
   constraints' driver ``BUFx4_ASAP7_75t_R`` on every data input. The
   reason was that the table is read at the lumped slew of 68 ps while the
   first load sees 99 ps. The router's writer ignores both, and all six
   models came out byte for byte as released, as did the comparison. The
   writer sweeps its own slew axis and takes the net's whole capacitance.
2. OpenROAD's own model writer, in the same session on the same
   parasitics, was tried because run R20 had left its difference
   unexplained. It writes each constraint as one value at zero slew,
   leaves out the minimum period and gives 11 to 14 ps less clock
   insertion at TT. The pin keeps its whole capacitance, so the scan pins
   got worse, and 339 setup slacks at SS, 599 slacks at TT and 294 hold
   slacks at FF were more optimistic than flat by over 5 ps.
3. The writer's model is kept and each input's smallest capacitance (the
   first value of ``rise_capacitance_range`` and ``fall_capacitance_range``,
   which only early paths read) is lowered to the effective load that the
   constraints' driver sees through the pin's own wire. The hand-off
   session puts ``BUFx4_ASAP7_75t_R`` on every data input, takes its drive
   delay into the real wire from the timer, and
   ``scripts/effective_load.py`` finds the load that gives the driver the
   same delay in its table. At ``scan_in[11]`` that is 12.8, 9.2 and 6.8 fF
   at SS, TT and FF (falling) in place of 22.3 to 22.4 fF. Over all inputs
   the median is 98% of the whole capacitance. 37 inputs have no early path
   and keep the written value (the resets, ``scan_en``, ``test_mode`` and
   33 unused data bits).

Attempt 3 brings every path within 5 ps apart from the resets. The model is
now pessimistic at these pins, because its wire delay inside is still the
ideal ramp's. A driver weaker than the constraints' sees a larger effective
load, which adds to that margin. The comparison on the rebuilt base models::

    Most optimistic model slacks against flat at TT (ps)
      pin                  check      model      flat model-flat
      rst_n                setup     488.24    377.93    110.31
      reg_rst_n            setup    2032.33   1945.36     86.97
      scan_out[11]         hold      116.88    113.80      3.08
    TT setup and hold: 676 slacks compared, 72 with no path in either view, 2 more optimistic than flat by over 5.0 ps
    FF hold: 337 slacks compared, 37 with no path in either view, 0 more optimistic than flat by over 5.0 ps

At SS nothing changed (``rst_n`` +169.08 and ``reg_rst_n`` +128.38 ps of
setup, every other pin within 1.02 ps). No hold difference rose, 16 pins
moved by more than 1 ps (all pessimistic, ``vi_valid`` the largest outside
the scan pins at 5.6 ps), and the worst hold by the model at the top went
from +25.77 ps (``scan_in[15]``) to +20.59 ps (``scan_in[8]``) at FF.

Hand-off
--------

``make handoff`` now writes the drive table of each corner beside its log
and lowers the smallest capacitances of that configuration's models after
the session. The recipe was run for all six configurations into a scratch
folder (base 33 s, the other five 120 s). ``scripts/compare_models.py``
against the hand-off in ``build/handoff`` reads no change in any arc, at
every corner and configuration, and no change of the largest capacitance.
The smallest capacitance fell by at most 9.5, 13.1 and 15.6 fF at SS, TT
and FF (base, border change and metal-only revision, ``scan_in[11]``),
10.6 fF in the grade (``scan_in[12]``), 6.6 fF in the compact derivative
and 4.6 fF in the low-power revision (both ``scan_in[9]``). The abstract is
unchanged.

The hand-off session stopped when the constraints held no driving cell, and
``scripts/effective_load.py`` stopped with a FAIL line on a drive table
without its driver, with a pin the model lacks, with a short line, and on a
model without capacitance ranges (attempt 2's). None of them wrote the
model.

Not done
--------

* ``build/handoff`` itself was not rebuilt, and the trial top was not laid
  out again on the new models. The comparison above uses the top as laid
  out on the released models. Its hold at these pins by the new models is
  still positive (+37.9 ps at ``scan_in[11]``, FF), so no repair is
  expected.
* Drivers stronger than ``BUFx4_ASAP7_75t_R`` were not tried. They see less
  than the effective load written, and are covered only by the margin of
  the ideal ramp.
* The effective load is taken for the driver with no input transition, as
  the constraints give it. Other input transitions were not tried.
* The resets' difference (design review, T10) is unchanged, so the flat
  comparison still fails at SS and TT on ``rst_n`` and ``reg_rst_n`` alone.
