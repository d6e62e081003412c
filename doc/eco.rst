Border change (functional ECO)
==============================

The change
----------

The border flag of a statistics entry is ORed in on every update and every
resolver fold, also after the entry has saturated, and saturation holds
the other fields without blocking the bank write. Without it, a large
object that touches only the bottom edge (a ticker panel of 1,200 x 60
cells) saturates before its border row and loses the flag. The RTL change is
``eco/border.patch`` and its bench change ``eco/bench.patch`` (the bench
run ``border``); the frozen RTL itself is unchanged.

How it is built
---------------

``make eco-signoff`` patches copies of the sources, runs all eleven bench
runs on them, synthesizes the patched RTL, copies the fan-in cones of the
changed registers into the routed base database
(``eco/cone_patch.py``, ``eco/border_eco.tcl``), routes the changed nets
incrementally, and runs the whole sign-off of ``signoff/lsl_eco.toml``,
which holds the unchanged cells to the base layout, and the project's own
scan and reset checks.

Figures of the run on commit d9b917f (base run R06)
------------------------------------------------

* changed endpoints: 294 (3 by rewiring); new registers: 15; patch cells:
  130; pins reconnected: 298
* whole sign-off: 29 checks passed, frozen included, and a run with
  ``--record`` ended in SIGNOFF PASS; the first run failed
  only ``record``, because runs/signoff.csv had no row for lsl_eco yet, and
  a run with ``--record`` writes it
* setup slack +37.0 ps at SS, hold slack +2.8 ps at FF, cell area 6,282 um2,
  power 127.0 mW
* own checks: scan shift and four-state reset pass on the ECO netlist

Open
----

Hold slack after the ECO is +2.8 ps, against +11.9 ps in the base: small but
met. The surviving mutant of the base (a flatten write-mask bit) survives
here too.

The sign-off's equivalence check of the ECO netlist passes, but it notes
that it is not a full proof: 91 of 28,625 compare points (Sobel gradient
bits among them) rest on 20,000 random cycles. That weakness stands.
