R05 and R06: to a passing sign-off
==================================

R05
---

R05 took the fixes listed in the R04 record. Its whole sign-off run failed
three checks:

* crossings: 1,567 unlisted crossings, ``rst_n`` reaching ``clk`` flops in
  function mode through the reset synchronizer's bypass, which synthesis
  had merged into complex gates with ``test_mode`` on one input;
* ir: 8.46% on VDD and 8.40% on VSS at ``u_resolver.u_objects``;
* clocks: clock-pin slew of 133 ps at TT (limit 60), 279 of 8,852 pins, and
  port skew of 67 ps at SS (limit 47).

Setup slack was +44.9 ps at SS and hold +4.3 ps at FF.

Diagnosis and fixes (R06)
-------------------------

* Every clock pin over the slew limit sat on one of the 16 leaf nets that
  took a macro clock pin after the tree was built. A macro clock pin loads
  25 fF, and the leaf buffers had been sized for registers alone (a probe
  of the tree database at TT: up to 147 ps). Those leaf drivers are now
  BUFx16f; the same probe on the routed layout gives 53 ps.
* The drop was local to the 6 um tall object table: its one M6 strap of
  each net lay under an M8 strap of the other net, so no stacked via
  reached M9 (every other macro was under 2.4%). The macro stands 8 um
  lower, between the M8 pairs.
* The reset bypass is an AND of ``rst_n`` and ``test_mode`` on a kept wire,
  ORed onto the synchronized level; in function mode that gate is constant.

R06 whole sign-off
------------------

``make signoff`` from a clean build folder, then the same run with
``--record``::

    PASS  crossings    8 of 8 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS lsl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS scan_shift
    PASS reset_xcheck

============================ ===================
figure                       R06
============================ ===================
setup slack func SS          +37.6 ps
setup slack func TT / FF     +155.8 / +213.6 ps
hold slack func FF / TT / SS +11.9 / +21.9 / +33.6 ps
clock latency, skew          274.5 ps, 34.6 ps
port skew                    21.6 ps
clock slew at TT             56.9 ps
IR drop                      2.49 %, 17.4 mV
power                        127.0 mW (113.9 in macros)
cell area, utilization       6,281 um2, 59.1 %
placed cells                 41,193
wire                         255.7 mm
router markers, DRC          0, 0
============================ ===================
