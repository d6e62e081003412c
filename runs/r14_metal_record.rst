R14: five configurations from a clean checkout, recorded
========================================================

Run R14 was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 9478237 with an empty build folder, on 15 cores (4,179 s). It wrote
the ``lsl_metal`` rows of ``runs/signoff.csv``; the other configurations'
figures equalled their rows.

Every sign-off run passed, and so did every own check but one:

::

    PASS  base sign-off                        567 s  SIGNOFF PASS lsl: 29 passed; not applicable: frozen, antenna
    PASS  border sign-off                      479 s  SIGNOFF PASS lsl_eco: 30 passed; not applicable: antenna, re
    PASS  grade sign-off                       589 s  SIGNOFF PASS lsl_fast: 30 passed; not applicable: antenna, r
    PASS  low-power sign-off                   613 s  SIGNOFF PASS lsl_lp: 30 passed; not applicable: antenna, reb
    PASS  base layout digests                   33 s  PASS layout digest: 42 layers and 14 place bands as in runs/
    PASS  metal layout                         117 s
    PASS  metal sign-off                       662 s  SIGNOFF PASS lsl_metal: 30 passed; not applicable: antenna,
    PASS  metal own checks                       8 s  PASS macro_freeze
    PASS  metal floorplan and constraints      238 s  PASS constraints of lsl_shift.sdc
    PASS  metal equivalence                     10 s  exit 0 (equal), 8 s
    PASS  metal equivalence fault run           79 s  exit 1 (unequal), 77 s
    FAIL  metal mask list                        3 s  make[1]: *** [eco/metal_checks.mk:26: metal-mask-list] Error
    PASS  metal timing against the base         48 s

The base rebuilt from nothing in this clone matched the digests recorded in
run R13 on every layer and every place band, so the base layout is
reproduced by the make, not only its netlists.

The mask list found no revision GDS (``FAIL no GDS
build/metal/final/lsl.gds``). The floorplan and constraint step had called
``check-floorplan`` through a sub-make with the revision's DEF as the
placed layout and its own build folder. That DEF's prerequisites reach the
base's final copies, whose rule then named a results folder under the
revision's folder, so the sub-make ran the base's flow again there (the
238 s), copied its result over ``build/flow/final`` (the same content: the
digest check passes on it afterwards) and remade the revision's DEF, which
first clears the revision's folder, without its GDS. Commit 38e3581 calls
the two check scripts directly on the revision's DEF and makes the
revision's GDS ahead of the mask list.

========================== ========== ========== ========== ========== ==========
figure                     base       border     grade      lsl_lp     lsl_metal
========================== ========== ========== ========== ========== ==========
setup at SS (ps)           +45.8      +42.3      +26.5      +37.2      +45.8
hold at FF (ps)            +8.8       +8.7       +7.1       +11.2      +8.4
shift setup at SS (ps)     +4,330     +4,332     +4,327     +4,307     +4,332
power (mW)                 126.9      126.9      136.7      65.7       126.9
static IR drop             2.49%      2.49%      2.80%      1.01%      2.49%
clock slew at TT (ps)      57.7       57.7       59.3       29.3       57.7
clock skew, port skew (ps) 28.1, 17.1 28.1, 17.0 27.6, 18.1 26.5, 15.6 28.1, 17.1
========================== ========== ========== ========== ========== ==========

The revision's worst hold path is the base's, ``scan_in[8]`` into the scan
input of ``u_regs.core_rdata[0]``, 0.36 ps tighter (+8.40 against
+8.75 ps). That register's D input is one of the new wires. Its setup is the
base's to the picosecond.
