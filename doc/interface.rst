Derby-LSL interface
===================

This page gives what an integrator or a testbench sees of ``lsl`` at its
ports: the pins, the protocols on them and the register map. The function
behind them is in the Derby-LSL specification.

Ports
-----

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as loading 10 fF. All ports but ``reg_*`` are on ``clk``.

================= ===== ====== ============================================
port              dir   width  meaning
================= ===== ====== ============================================
clk               in    1      core clock, 1.0625 GHz (1.2 GHz in the speed grade)
rst_n             in    1      core reset, active low, asynchronous assert
vi_valid          in    1      input beat valid
vi_fs             in    1      first beat of a frame (with vi_ls)
vi_ls             in    1      first beat of a line
vi_rgb            in    60     two pixels; pixel 0 (left) in [29:0]; each
                               pixel R [29:20], G [19:10], B [9:0]
vo_valid          out   1      output beat valid
vo_fs             out   1      first output beat of a frame
vo_ls             out   1      first output beat of a line
vo_rgb            out   60     two scaled pixels, 0 while vo_valid is low
s_axis_tvalid     in    1      map input beat valid
s_axis_tready     out   1      map input beat accepted
s_axis_tdata      in    64     four 16-bit records, lowest column in [15:0]
s_axis_tlast      in    1      last beat of a cell row
s_axis_tuser      in    1      first beat of a frame's pass
s_axis_tdest      in    1      0 look-ahead pass, 1 completion pass
m_axis_tvalid     out   1      map output beat valid
m_axis_tready     in    1      map output beat accepted
m_axis_tdata      out   64     four 16-bit records
m_axis_tlast      out   1      last beat of a cell row
m_axis_tuser      out   1      first beat of the frame's map
reg_clk           in    1      register-port clock, 250 MHz, asynchronous
reg_rst_n         in    1      register-port reset, active low
reg_req           in    1      request (four-phase)
reg_we            in    1      1 write, 0 read
reg_addr          in    8      register index
reg_wdata         in    32     write data
reg_ack           out   1      acknowledge (four-phase)
reg_rdata         out   32     read data, valid while reg_ack is high
scan_en           in    1      scan shift enable
test_mode         in    1      test mode: reset synchronizers bypassed
scan_in           in    16     scan chain inputs
scan_out          out   16     scan chain outputs
================= ===== ====== ============================================

Video
-----

A frame is a sequence of lines, each a run of beats with ``vi_valid`` high
that begins with ``vi_ls``. ``vi_fs`` comes with ``vi_ls`` on the first beat
of the frame. ``vi_valid`` must stay high for the whole line, and the input
cannot be stalled. Frame sizes and the minimum blanking are given in the
specification (Frame geometry, Blanking).

Every input beat leaves on ``vo_*`` exactly 6 cycles later, with the same
``vo_valid``, ``vo_fs`` and ``vo_ls``. The block therefore never adds or
drops a beat. While the core is in reset, from the first ``clk`` edge after
``rst_n`` falls, ``vo_valid`` is low and ``vo_rgb`` is 0, and after it the
output follows the input again from the next cycle on, with pixels unscaled
until the map is valid.

Cell map streams
----------------

Both streams are AXI4-Stream. A beat moves when ``tvalid`` and ``tready``
are both high. The record layout, the two input passes, their order and the
error handling are in the specification (Map streams, Errors). The source
must send every frame's map in turn. For each frame that ends without its
pass the block discards the next pass whole, so a late source catches up.

``m_axis`` carries the records of completed cells of the current frame in
raster order. ``m_axis_tvalid`` stays high until the beat is taken, and the
beat does not change meanwhile.

``s_axis`` is taken only when the FIFO of the beat's ``tdest`` has room.
``s_axis_tready`` may depend on ``s_axis_tdest`` and is low throughout a core
reset.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. the master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable;
2. the block raises ``reg_ack``, and for a read ``reg_rdata`` holds the data;
3. the master lowers ``reg_req``;
4. the block lowers ``reg_ack``. The next request may then start.

``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay stable from the rise of
``reg_req`` until ``reg_ack`` has risen. The registers live in the ``clk``
domain. The request level crosses into it through a two-flop synchronizer
and qualifies the held address and data. The core's acknowledge crosses
back through three flip-flops, one more than the core reset's path, so a
core reset asserted within one ``reg_clk`` period after the core's
acknowledge always cancels it.

``reg_ack`` rises on the fifth ``reg_clk`` edge after the edge that first
samples ``reg_req`` high (the sixth when a synchronizer resolves late), and
falls on the edge after ``reg_req`` is sampled low. ``reg_rdata`` is 0 after a
write, holds its value while ``reg_ack`` is low, and is 0 after a
register-port reset. A read of ``OBJECT_DATA`` or ``STATS_*`` can take up to
one line longer while the memory port is busy, and a read of ``OBJECT_DATA``
in the vertical blanking and line 0 after it up to ``4*C`` cycles longer
(``lsl_f7``: ``5*C``), with ``C`` of the frame that has just ended. These
waits are counted in ``clk`` cycles and rounded up to the next ``reg_clk``
edge (specification, Memories).

A core reset that is asserted before the third ``reg_clk`` edge after the
sampling edge cancels the access's acknowledge, and the request, still
held, is served again after the reset, so a write is never lost silently.
A core reset asserted after the fourth edge lets the access complete:
``reg_ack`` rises and the reset then returns the registers to their reset
values. Between the two edges either outcome is allowed. A read of
``OBJECT_DATA`` or ``STATS_*`` that still waits for the memory port is served
again after the reset, unless its acknowledge has reached the port. Once
``reg_ack`` has risen it stays high until ``reg_req`` falls, even through a
core reset, and the request is not passed to the core again. From the first
``reg_clk`` edge after ``reg_rst_n`` falls until the register-port reset
ends, ``reg_ack`` is low and requests are ignored. A write cut off by this
reset may or may not take effect, and the next access can wait until a cut
memory read has completed, within that read's bound.

Registers
---------

Registers are 32 bits wide at word indices on ``reg_addr``. Unused bits read
0. Writes to read-only registers and reads or writes of unused indices are
acknowledged and have no effect (reads return 0). The configuration
registers (``CONTROL`` to ``STRENGTH``) take effect at the next frame start:
the block copies them at the cycle of the ``vi_fs`` beat, and a write that
completes in that same cycle waits for the frame after.

====== ================= ==== ========= =======================================
index  name              kind reset     fields
====== ================= ==== ========= =======================================
0x00   ID                RO   4C534C01  identification; by revision below
0x01   CONTROL           RW   0         [0] DIM_ENABLE, [1] BORDER_KEEP in
                                        the border change and ``lsl_fix``;
                                        reset by revision below
0x02   EDGE_THRESHOLD    RW   32        [7:0] gradient threshold
0x03   PERSIST_THRESHOLD RW   8         [3:0] count that makes a cell
                                        persistent
0x04   MIN_CELLS         RW   4         [10:0] smallest object, in cells
0x05   AGE_MIN           RW   3         [7:0] age from which an object is
                                        dimmed
0x06   LEVEL_MAX         RW   15        [3:0] highest level
0x07   STRENGTH          RW   8         [3:0] scaling per level step
0x08   STATUS            W1C  0         sticky: [0] IN_UNDERRUN, [1] IN_ORDER,
                                        [2] OUT_DROP, [3] SHORT_VBLANK,
                                        [4] SIZE_CHANGE, [5] FLATTEN_LATE
0x09   STATE             RO   0         [0] MAP_VALID, [1] REMAP_VALID,
                                        [2] RESOLVER_BUSY
0x0A   FRAME_SIZE        RO   0         [11:0] width in pixels, [27:16]
                                        height in lines, of the last frame
0x0B   FRAME_COUNT       RO   0         frame starts since reset
0x0C   LABELS            RO   0         [9:0] labels handed out in the
                                        last completed labelling (the
                                        highest label)
0x0D   QUEUE_OVERFLOWS   RO   0         [15:0] lost merge pairs, saturating
0x0E   LABEL_EXHAUST     RO   0         [15:0] cells left unlabelled for want
                                        of a label, saturating
0x0F   OBJECT_EXHAUST    RO   0         [15:0] roots left without an object,
                                        saturating, also by the part of a
                                        run done before it was abandoned
0x10   OBJECT_COUNT      RO   0         [6:0] valid objects after the last
                                        resolver run (0 after an abandoned
                                        run)
0x11   OBJECT_SELECT     RW   0         [5:0] object for OBJECT_DATA
0x12   OBJECT_DATA       RO   \-        [27:0] object table entry of
                                        OBJECT_SELECT; 0 if the object is
                                        not valid
0x13   STATS_SELECT      RW   0         [8:0] label for STATS_LO and STATS_HI
0x14   STATS_LO          RO   \-        [31:0] of the label's statistics entry
0x15   STATS_HI          RO   \-        [63:32] of the label's statistics
                                        entry
====== ================= ==== ========= =======================================

Revisions
~~~~~~~~~

``ID`` and the reset value of ``DIM_ENABLE`` differ by revision.
``BORDER_KEEP`` resets to 0 where it exists, and elsewhere it reads 0 and
ignores writes, so software tells the border change from the base by writing
the bit and reading it back. ``lsl_f7`` reads the base's ``ID`` and has no
``BORDER_KEEP``, so software cannot tell it from the base. The base inside
``lsl_top`` is the base.

================ ========== ==================== ===============
revision         ``ID``     ``DIM_ENABLE`` after ``BORDER_KEEP``
                            a core reset
================ ========== ==================== ===============
base             4C534C01   0                    no
border change    4C534C01   0                    yes
``lsl_fast``     4C534C01   0                    no
``lsl_lp``       4C534C01   0                    no
``lsl_metal``    4C534C02   1                    no
``lsl_compact``  4C534C01   0                    no
``lsl_f7``       4C534C01   0                    no
``lsl_fix``      4C534C03   1                    yes
================ ========== ==================== ===============

A register-port reset alone leaves ``CONTROL`` as it was in every revision.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A ``STATUS`` write of 1 and a new event on the same bit in the same cycle
  leave the bit set.
* The counters saturate at 0xFFFF and are cleared only by a core reset.
* ``STATS_*`` of a label that is not in use return an undefined value.
* ``OBJECT_DATA`` and ``STATS_*`` read the memory when the access is served.
  The resolver and the map reader come first on the object table, and the
  statistics updates and the resolver on the statistics banks, so the
  acknowledge waits for a free cycle. A read during a resolver run returns a
  value from before or after each update of the run; the order is free.
  Statistics of a label are meaningful between the end of the resolver run
  and the first completed cell of the next frame, and hold the folded
  root's entry for roots.
* A write of ``OBJECT_SELECT`` or ``STATS_SELECT`` completes before any later
  access is served, so a following read returns the selected entry.
* In the border change and ``lsl_fix``, a write of ``BORDER_KEEP`` and the
  look-ahead of rows 0 to 2 and the first eight records of row 3 of the next
  frame meet at that frame's start. A record looked up before ``vi_fs`` takes
  the old value and one looked up after it the new, and the order is free,
  because it depends on how long the resolver runs and when the map arrives.
  Whether an object with the border flag in those rows is dimmed in pixel
  rows 0 to 5 of the frame after the write, or on its line 0 where that
  frame has a new width, is therefore free (specification, Errors).
