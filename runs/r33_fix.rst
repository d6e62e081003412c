R33: the functional fixes lsl_fix, bench, ECO and sign-off
==========================================================

Run R33 took the faults traced in run R32 (and one more found on the way)
into ``lsl_fix``: the fixes as patches after the border change's, the
model copy, the ``sizes`` run, the layout change on the border change's
routed database, and the sign-off. It ran on commits 27a687b to 951b342
with ``signoff`` 1.6d, on up to nine of the machine's cores beside other
work.

Height changes
--------------

Probes with logos on height changes without a core reset, run on the fixed
copy, found two more differences on the base, the border change and the
fix alike. A taller frame lost the map in the middle of its last row: the
first extra line's size change cleared map-valid 19 cycles after the frame
end, at column 13 of row 7 (256 pixels, 16 to 32 lines), so columns 13 to
127 took count 0::

    TRACE 25497000 map_in: fe=1 map_valid=1 cur_line=15 cell r7 c0
    TRACE 25515000 map_in: size_change=1 clear=1 map_valid=1 cur_line=16 cell r7 c13
    [25621000] ERROR map: frame 4 row 7 cell 115: label 2 count 1, expected label 2 count 4

The frame is processed at the previous height, so the RTL was at fault, and
a flop ``last_row_pending`` now holds the map through the last row's
completion. After a shorter frame the model dimmed nothing below its last
row and gave ``STATE`` 2 in the blanking after it, where the block, which
sees a short frame only at the next ``vi_fs``, looks ahead old rows 8 and
9 into lines 12 to 15 and reads ``STATE`` 3 (``register 0x09 read
00000003, expected 00000002``). No design can know earlier, so the model
copy and the specification (Frame geometry) changed. Three changed copies of
the fixed RTL checked the group: with the flop never cleared at the end of
the completion the group fails, stuck at 1 ``labels``, ``resets`` and
``sizes`` fail, and stuck at 0 is the RTL without it.

Bench
-----

``make fix-rtl`` applies the border change's two patches and then
``eco/fix.patch``, ``eco/fix_model.patch`` and ``eco/fix_bench.patch`` with
no offset or fuzz. The twelve runs pass on ``lsl_fix``, 18.2 s together in
the sign-off. ``make fix-groups`` writes each fault group alone and runs it
on both RTLs::

    PASS  old_levels    border  BENCH FAIL   22 pixel or map errors  [28020000] ERROR pixels: frame 3 line 1 hash 1333624d4084a917, expected 8fa6d53230289660
    PASS  narrower_map  border  BENCH FAIL   66 pixel or map errors  [125571000] ERROR pixels: frame 5 line 0 hash 57532f6aaf627000, expected 307412b90c4f5f24
    PASS  taller_map    border  BENCH FAIL   34 pixel or map errors  [103132000] ERROR pixels: frame 5 line 0 hash 73d9eb6cae7fe670, expected 5566d88c191b6460
    PASS  height_change border  BENCH FAIL    1 pixel or map errors  [20352000] ERROR map: frame 3 row 7 cell 115: label 2 count 1, expected label 2 count 3
    PASS  old_bound     border  BENCH FAIL   34 pixel or map errors  [25100000] ERROR pixels: frame 3 line 4 hash 892de39075487900, expected 2d03af504e066600
    PASS  old_bound     fix     BENCH FAIL   34 pixel or map errors  (the same line)

and every fault group passes on ``lsl_fix``. The check was seen to fail
once: with ``lsl_fix``'s own RTL built as the border change's, the four
fault groups pass there and the target fails. The whole ``sizes`` run on
the border change's RTL fails too, from its start-up group (``op 0:
register 0x00 read 4c534c01, expected 4c534c03``, ``op 1: register 0x01
read 00000000, expected 00000001``, frames 11 and 25 undimmed). The bound
groups at 64, 256 and 3840 pixels (68, 11 and 11 cycles with the link
chain) pass on both RTLs, since the border change shares the schedule.

``make fix-case-diff`` compares every case written again with the border
change's: 13 cases, 3 changed, all because of the start-up and ``ID``:

============ ============================================ ===================================
case         change                                       reason
============ ============================================ ===================================
gaps         frame 9, lines 4 to 31 now dimmed            ``DIM_ENABLE`` resets to 1 and the
                                                          case never writes ``CONTROL``
regport      op 0 and op 215 read 4C534C03                new ``ID``
resets       op 21 reads 4C534C03                         new ``ID``
============ ============================================ ===================================

The case writer's default horizontal blanking was kept as it was (at least
16 cycles), so no existing case's inputs change.

Coverage is 99.2% of lines and 98.2% of branches, and 29 of 30 mutants
(control 20 of 20) are caught. The survivor is the base's
``flatten_wmask[12]`` stuck at 1 (design review, H5).

ECO
---

The spare list of the border change's database (``make fix-spares``)
before the run:

========== ======= ===============================================================
group      free    used by the border change
========== ======= ===============================================================
gain       16/22   ``INVx1_0``, ``INVx1_1``, ``NOR2x1_0`` to ``_3`` (border logic)
regs       15/22   ``INVx1_0``, ``INVx1_1``, ``NOR2x1_2``, four flops as registers
resolver   18/22   ``INVx1_0``, ``INVx1_1``, two flops as registers
stats      21/22   ``NAND2x1_1``
========== ======= ===============================================================

Three attempts were made on the border change's routed database:

=============================== ============================= ============================== ==============================
attempt                         cone copy                     sign-off                       cause
=============================== ============================= ============================== ==============================
1: the border change's method   517 cells, 383 registers      89 registers' next states      random-pattern values missed a
                                (250 by rewiring start        differ from synthesis (five    new term behind a wide AND, so
                                gates)                        ``have`` flags, ``pass_*``);   ``g_row[0].have`` and others
                                                              setup -288 ps, 85 pins over    looked unchanged; long chains
                                                              the slew limit, the workload   of x1 patch cells on start
                                                              run fails on the netlist       nets with 46 loads
2: nets keyed by value and by   561 cells, 408 registers      84 registers differ, all in    a start inverter rewired for
the cut points behind them      (267 by rewiring)             the map reader's slots         one pin of a mux whose other
                                                                                             pin took its old function
3: no start gate rewired,       840 cells, 408 registers,     SIGNOFF PASS                   --
repair of new cells alone       0 rewired
=============================== ============================= ============================== ==============================

The repair in ``eco/fix_eco.tcl`` locks every cell of the start, then sizes
patch cells and adds buffers only (logic kept, no cell moves or cloning).
Before it the third patch read -576.7 ps at SS with 168 pins over the slew
limit; after it +54.2 ps (the router's extraction) and 0 pins. The worst
path before the repair ran from ``u_ahead_fifo.read_ptr[0]`` through a
start inverter with 46 loads and eleven levels of patch cells to
``not_full``.

====================================== ===================== =====================
figure                                 border change (R07b)  ``lsl_fix``
====================================== ===================== =====================
sign-off                               SIGNOFF PASS          SIGNOFF PASS, 30 checks
setup at SS (function)                 +42.3 ps              +55.6 ps
hold at FF (both modes)                +8.7 ps               +8.2 ps (``scan_in[8]``)
test mode setup at SS                  +4,332 ps             +4,331 ps
cells added, removed (sign-off)        --                    1,176, 732
cells moved, resized                   0, 0                  0, 0
spares used                            18                    17 (one flop)
nets rerouted (sign-off)               --                    3,228
synthesized cells                      31,699                32,494
routed utilization                     59.0%                 59.2%
static drop                            2.49%                 2.49%
clock slew at TT, skew, port skew      57.7, 28.1, 17.0 ps   57.7, 28.1, 17.1 ps
power (estimate)                       126.9 mW              126.9 mW
DRC, LVS, router                       clean                 clean, 0 markers
====================================== ===================== =====================

The equivalence job of the final netlist with the patched RTL exits 0 (11
s) and its fault run is found unequal (exit 1, 80 s). Scan shift (16
chains), the four-state reset with ``ID`` 4C534C03 and ``CONTROL`` 1, the
macro freeze against the border change's layout and the floorplan and
constraint checks pass. The ECO gave the same DEF at four and six threads.
``doc/lsl_fix_eco.png`` shows where the cells went (``make fix-picture``):
the map reader's logic south of the statistics banks and the new cells
around it.

A fresh layout of the patched RTL on the base's floorplan, the plan's
alternative, was prepared beside attempt 3 and was not needed; it is not
part of the project.

Not done
--------

* The ECO's repair was not run on the border change, whose layout is
  unchanged.
* No gate-level run of ``sizes`` beyond the sign-off's own gate-level
  runs of every bench run on both netlists.
