R36: release 1.9, every configuration laid out again
====================================================

Run R36 laid out and signed off every configuration with the mends of run
R35, power and static drop judged at SS, and the block's M9 straps every
5.4 um. It ran ``make signoff SIGNOFF_FLAGS=--record`` on commit 2c5d5aa
in the project's build folder with ``signoff`` 1.6d on the machine's 15
cores, 2 h 38 min until it was stopped in the trial top's drop analyses.
A second pass then redid the configurations whose scripts had changed, one
whole sign-off at a time, with the other steps beside them.

First pass
----------

The base, the border change, ``lsl_fast`` and ``lsl_f7`` passed every
step. The border change's ECO script ran on the new base unchanged and
moved or resized no existing cell. Eight steps failed, each for a reason
of its own:

==================================== =========================================== ===============================
step                                 cause                                       change
==================================== =========================================== ===============================
release 1.9 netlists unchanged,      the digests were those of release 1.8       recorded from this run's build
base layout digests                                                              (commit 63bb8d3)
metal layout                         the timing repair had inverted and split    the core reset found by its
                                     the core reset gate that the metal plan     function; frozen-mask wire kept
                                     looked for; after that fix the ID read      when a pin is lost (aefa410)
                                     data net, which climbs to M5 in the new
                                     base, lost its V4 and M5 shapes
low-power macro clocks               four macro pins 16.2 to 19.5 ps from their  a buffer copy per gate, sized
                                     wrappers' mean at SS (bound 15 ps): copies  to its macro pin (8ac8516)
                                     shared by several wrappers' gates
compact sign-off                     hold at FF -2.0 ps at the ``scan_in[12]``   hold repair margin 25 ps in
                                     chain head, 17 ps below the flow's estimate the derivative (5e095c4)
fixes sign-off                       its ``[frozen]`` exceptions named the       exceptions removed (5608b9f)
                                     spare flop and ``last_row_pending``, which
                                     no longer change
hand-off views                       the low-power layout had been rebuilt by    redone after the second pass
                                     its new script after its sign-off
top sign-off, floorplan, Pad rules   the ring's M9 at 5.4 um put Pad straps      the ring's M9 every 10.8 um
                                     closer than 2.0 um (44 ``PAD.S.1``)         (220fb1d, 6276e10)
top feed points                      follow the ring                             redone in the second pass
==================================== =========================================== ===============================

The low-power layout's script was tried twice on a scratch build before it
was changed: copies sized to the macro pins' arrival but still shared by
wrappers left 23.3 ps; one copy per gate gave -4.5 to +13.0 ps at SS and
passed at every corner, with slack and electrical checks passing. The
compact derivative's margin was tried the same way: +9.0 ps of hold and
+39.4 ps of setup at SS.
