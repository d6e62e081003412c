R35: map stream, map-valid and size-change mends, and a trial layout at SS
==========================================================================

Run R35 took the faults that the block showed at its ports after size
changes, core resets, broken passes and a frame start just after the last
row's completion into the released RTL, so that every configuration
carries the mends, and laid the mended base out once to judge power and
static drop at SS. It ran on commits e557d71 to 2c5d5aa with ``signoff``
1.6d, beside other work on the machine's 15 cores.

Faults and mends
----------------

The fixes that had been ``lsl_fix``'s own (no window row after a size
change, records that no frame can use dropped a beat a cycle, the last row
kept through a taller frame) moved into ``rtl/`` and the model first
(e557d71). The locked cases written again came out byte for byte, and the
base's eleven runs passed. Five more faults were then mended:

=================================== ========================================== ===============================
fault                               cause                                      mend
=================================== ========================================== ===============================
junk in the first frame after a     a row 0 of a broken pass, left in the      a waiting row 0 is voided by
core reset puts every later pass    look-ahead FIFO, took a frame start's      an order error and at the
one frame late                      permit                                     second frame start after a
                                                                               reset
last completion row held while the  ``completion_skip`` never held for the     records also dropped once the
map is not valid                    last row within its own frame              frame has ended
late source shifts its passes, and  a pass whose row 0 came after the          frames that end with their
older maps are used as valid        resolver run took the next frame's permit  permit unused are counted, and
                                                                               as many late passes dropped
a frame start just after the        ``completion_done`` fired while the last   the completion ends when the
completion cuts the last beats off  cells were still in the labeler's          last cell is in the labeler's
with ``MAP_VALID`` still set        pipeline                                   last stage
stale gain-row word after a wider   rows written in the blanking ended at the  the row ends at the last column
frame                               width of the frame before                  of the line that was just read
core reset while an old map still   the second frame's unused permit was not   counted when no row 0 took the
arrives: third frame one map behind counted                                    reset's permit by its start
=================================== ========================================== ===============================

One bench run, ``recovery``, holds every group of the three case writers.
Each group was first run alone, written with its writer's ``--group``, on
the RTL before its mend:

=================== ======================== ================ ================ =========
group               fault                    released RTL     before its mend  after
                                             (5bdcbc0)        (e557d71 or
                                                              later)
=================== ======================== ================ ================ =========
old_levels          X1, lines 1 to 11        FAIL, 33 errors  PASS (merged)    PASS
taller_map          Z3                       FAIL, 2          PASS (merged)    PASS
height_change       Z3 with register reads   FAIL, 1          PASS (merged)    PASS
wider_map           X2                       FAIL, 35         PASS (merged)    PASS
narrower_map        X2                       FAIL, 68         PASS (merged)    PASS
shorter             X2 after a shorter frame FAIL, 185        PASS (merged)    PASS
stale_word          stale gain-row word      FAIL, 21         PASS (see below) PASS
startup             junk after a reset       FAIL, 204        FAIL, 204        PASS
last_row            last completion row      PASS             FAIL, 2          PASS
order_hold          order error in it        PASS             FAIL, 43         PASS
late_768, 112       late source              FAIL, 188        FAIL, 186        PASS
stale_64, 256       older maps used          FAIL, 518        FAIL, 497        PASS
completion_cut      cut completion           not run          FAIL, 36         PASS
reset_stream        reset during an old map  FAIL, 42         FAIL, 42         PASS
reset_stream_ended  the same, old map ending not run          FAIL, 38         PASS
                    in the second frame
=================== ======================== ================ ================ =========

``reset_stream`` was run before its mend on 01f6ca0 and
``reset_stream_ended`` on 293ea84, the commits before their mends.
``stale_word`` passes before its own mend on e557d71, because the merged
map-reader fix already stops the look-ahead while the map is not valid. On
the released RTL with only the gain fill's mend its ten frame-9 errors go
and the X1 errors of frame 8 stay. The last-row faults came with the merged
fix, so the released RTL passes them. First errors before the mends::

    ERROR pixels: frame 6 line 0 hash 7cbe..., expected 4966...            (startup)
    ERROR op 23: register 0x09 read 00000001, expected 00000000 ... after frame 6   (completion_cut)
    ERROR register 0x08 read 00000002, expected 00000000 ... after frame 5  (order_hold)
    ERROR map: frame 9 row 0 cell 3: count 1, expected count 2              (stale_64)
    ERROR map: frame 4 row 0 cell 115: label 2 count 1, expected label 2 count 2   (reset_stream)

The completion bound was checked by moving the end of the completion one
stage either way (to ``lab_valid`` or to s4): the cut groups fail both
times (20 and 21 errors). ``recovery`` runs 226 frames in 16.6 s, and the
base's twelve runs take 30 s.

``lsl_f7`` first failed ``reset_stream`` alone (frame 116 left undimmed).
Its old map ends earlier, so the first frame's map arrived within the
second frame and took its permit. That frame's completion then made the
map valid, and the pass's later look-ahead rows were looked up and held in
the blanking until the next frame start, so the third frame's own map came
late. The base shows the same with 1024 x 70 frames before the reset
(``reset_stream_ended``, and also 1088 x 64, 960 x 74 and 896 x 80 in
probes), 38 errors each. The rest of a look-ahead pass is now dropped from
the end of its frame, and both groups pass on every configuration. One
probe with 1088 x 82 frames before the reset gives 2 pixel errors in the
third frame with the mend or without. Its old map of about 11,150 beats
outlasts the two frames' 11,000 cycles, so the stream has not caught up and
the case's expectation does not hold there. It is not in the bench.

Trial layout at SS
------------------

The locked limits now take power and static drop at SS. The base at
e557d71, laid out with the release 1.8 flow, missed the drop limit on VSS
at the regfile columns in the macro band::

    FAIL  ir           1 of 2 items passed, 479 s
            fail drop/VSS: 3.0586 % (at most 3), 19.3 mV at u_labeler.u_uf_table.u_macro (135.954, 121.968)

A 20 um map of the drop showed it local to the regfiles (x 120 to 180 um,
y 120 to 140 um), 19 mV against 5 mV elsewhere in the band. The current of
the register files runs along the M6 straps to the nearest M9 strap and up
its stacked vias. M9 straps every 5.4 um instead of 10.8 um halve that
distance and double the stacks, and signals do not use M9:

===================== ==================== ====================
figure (SS unless     M9 every 10.8 um     M9 every 5.4 um
stated)
===================== ==================== ====================
drop VDD, VSS         2.87%, 3.06%         2.18%, 2.12%
power                 124.2 mW             124.3 mW
setup at SS           +27.3 ps             +31.4 ps
hold at FF            +8.7 ps              +1.5 ps
routing               --                   0 violations, 0 opens
===================== ==================== ====================

The border change's ECO script ran again on the trial base without change
(exit 0), so the border change stays an ECO on the routed base.

Test-mode hold between the clocks
---------------------------------

The test-mode constraints cut hold between ``clk`` and ``reg_clk``. Timed
with the cut removed, on the trial layout's FF parasitics, 21 flops of the
register-port crossing miss hold, all from ``reg_clk`` to ``clk``, because
the ``reg_clk`` tree is about 110 ps earlier::

    Startpoint: u_reg_port.core_addr[7]$_DFFE_PP_
    Endpoint: u_regs.access_addr[7]$_DFFE_PP_
             -76.66   slack (VIOLATED)
    violating endpoints reg_clk to clk: 21

The other direction has +121.8 ps. The layout does not repair these, so
capture must pulse one clock at a time, and the integration notes name the
flops that a pattern pulsing both must mask. This stays a listed miss.
