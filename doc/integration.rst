Derby-LSL integration notes
===========================

``lsl`` is delivered as one hard block with its own supply grid up to M9.
This page is for the chip team that places it: what the block expects at
its edges, what it hands over, and why the floorplan looks the way it does.
Port behaviour and registers are in the Derby-LSL interface document, and
the function in the Derby-LSL specification.

Revisions
---------

The revision that ships is ``lsl_fix``, the border change with the
metal-only revision's start-up behaviour, made on the border change's
routed database (see Functional fixes). The hand-off also holds the base,
the border revision, a faster speed grade, a low-power revision, a
metal-only revision, a compact derivative and a seven-row derivative. All
of them handle size changes and the map stream in the same way
(specification, Map streams and Errors). All but the compact
derivative share the outline, the pins and the macros' places, so the chip
can be laid out once and take any of them. The compact derivative has a
smaller outline with the same pins in the same order on each edge (see
Compact derivative). The base, the border revision, the metal-only revision
and ``lsl_fix`` also share the clock tree and the supply grid's wiring, and
the metal-only revision shares every cell and every mask but six with the
base. The grade, the low-power revision and the seven-row derivative are
laid out anew and have timing views of their own (see Speed grade,
Low-power revision and Seven-row derivative). The interface document
(Registers, Revisions) gives each revision's ``ID`` and the reset value of
``DIM_ENABLE``.

========= ========================== ==============================================
revision  folder                     contents
========= ========================== ==============================================
fix       ``build/handoff/fix``      ``lsl_fix``: the border change with dimming
                                     on from a core reset and ``ID`` 0x4C534C03,
                                     as an ECO on its routed database. This is
                                     the revision that ships.
base      ``build/handoff/base``     the signed-off base block, for chips
                                     already laid out with it
border    ``build/handoff/border``   the base with the border change applied as an
                                     ECO on its routed database
fast      ``build/handoff/fast``     the 1.2 GHz speed grade ``lsl_fast``: the base's
                                     RTL, synthesized and laid out again for a
                                     ``clk`` of 833.33 ps, without the border change
lp        ``build/handoff/lp``       the low-power revision ``lsl_lp``: the base
                                     with every macro clock pin behind a clock gate
                                     of its own, laid out again at 1.0625 GHz,
                                     without the border change
metal     ``build/handoff/metal``    the metal-only revision ``lsl_metal``: the base
                                     changed in M1 to M4 alone with its spare cells,
                                     for wafers held before metal; with the mask
                                     list ``mask_list.txt``
compact   ``build/handoff/compact``  the compact derivative ``lsl_compact``: the
                                     base's netlist laid out again in a die of
                                     223.02 x 119.07 um, without the border change
f7        ``build/handoff/f7``       the seven-row derivative ``lsl_f7``: the base
                                     with a 7 x 5 feather window and the map four
                                     rows ahead, laid out again in the base's
                                     outline, without the border change
========= ========================== ==============================================

The border change keeps objects that touch the picture edge, such as tickers
and corner logos, undimmed. The statistics unit collects a border flag for
every label, the resolver copies it into the object, and the gain unit gives
such an object level 0 when the new register bit allows it:

====== ========= ==================== ====== =========================================
index  register  bit                  reset  meaning
====== ========= ==================== ====== =========================================
0x01   CONTROL   [1] ``BORDER_KEEP``  0      1: objects with the border flag are not
                                             dimmed
====== ========= ==================== ====== =========================================

``BORDER_KEEP`` is cleared by a core reset and, like the other configuration
bits, takes effect at the next frame start. With it at 0 the border revision
dims exactly as the base does, so the chip must write ``CONTROL`` with both
``DIM_ENABLE`` and ``BORDER_KEEP`` set (the value 3) to get the new
behaviour. Software can tell the revisions apart by writing ``BORDER_KEEP``
and reading it back, because the base ignores the bit and reads it as 0. In
the border revision the flag is also visible in bit 25 of ``OBJECT_DATA``
and bit 31 of ``STATS_HI``, which read 0 in the base.

Views
-----

``make handoff`` builds the six folders from the routed layouts, and fails
if any of the files below is missing or empty. The abstract and the timing
models are made from the DEF, which is the layout that each configuration's
sign-off reads, and the parasitics are those that its sign-off extracted
from that DEF:

================================= ==============================================
file                              contents
================================= ==============================================
``lsl.odb``                       the routed database, which only the router that
                                  wrote it can read
``lsl.def``                       the same layout as DEF, for any other tool
``lsl.gds``                       the routed block with its cells as instances and
                                  the macros as the kit's abstracts
``lsl.lef``                       the abstract, written from the DEF, with
                                  obstructions on the cut layers from the GDS
``lsl_SS.lib``, ``_TT``, ``_FF``  one timing model for each corner, each written in
                                  a session with only that corner loaded
``lsl.v``                         the routed netlist with scan, without fill and taps
``lsl_SS.spef``, ``_TT``, ``_FF`` the parasitics that the configuration's sign-off
                                  extracted for each corner
``lsl_func.sdc``                  function mode constraints (the grade's are
                                  ``lsl_fast_func.sdc``, with ``clk`` at 833.33 ps)
``lsl_shift.sdc``                 scan test constraints (``test_mode`` at 1,
                                  ``scan_en`` free, both clocks at 10 ns)
================================= ==============================================

Each corner's model is written in a session of its own from the SPEF that
the configuration's sign-off extracted for that corner, and ``make
handoff`` first checks that the sign-off passed (or is open) on the very DEF
that is handed over. The kit has one set of extraction rules, so the three
SPEFs hold the same values. Until release 1.4 the hand-off ran the router's
own extraction, which reads the same rules differently: 8.9% more
capacitance over the whole block than the sign-off's, but 5 to 8% less on
the clock trunks and 12.5% less on ``scan_in[12]``. The models written from
the sign-off's parasitics differ from release 1.4's by up to 2.4 ps on clock
insertion, -7.6 to +9.0 ps on clock-to-output and up to 13.7 ps on setup and
hold (``scan_in[12]`` and ``scan_in[13]``) at SS (run R20). The figures
in the tables below are those of the models of run R40 (release 1.12);
figures in the text that name run R38 or earlier were read on those runs'
layouts and not read again.

The timing models describe function mode only. ``scan_en`` and
``test_mode`` are held at 0 there and have no arcs, and shift timing at the
top must come from ``lsl_shift.sdc`` and the netlist. The models are written
from ``lsl_func.sdc`` without its ``set_driving_cell`` lines, because a model
otherwise counts the clock port's driver into every arc. ``rst_n`` and
``reg_rst_n`` carry only a setup arc, which stands for the first stage of
their synchronizers. They are asynchronous at the top. The model writer warns that it leaves out
path exceptions given with ``-through`` or ``-to``, so the bounds between
``clk`` and ``reg_clk`` are not in the models, and a model can be tighter
than the block's own timing there.

The timing of the SRAM macros rests on typical-only Liberty with a 10%
derate, so every slack that runs through a macro is an estimate.

What the views show
-------------------

Each revision's abstract and its three timing models were read from the
views that ``make handoff`` wrote of the layouts of run R40.
Timing figures are interpolated from the models' tables at 40 ps transition
on clocks and inputs and 10 fF on outputs.

The abstract of either revision measures 223.02 x 140.13 um and has
378 pins: 196 inputs, 180 outputs, ``VDD`` and ``VSS``.

=========== ===== ===== =================== =================================
edge        pins  layer shape (um)          span along the edge (um)
=========== ===== ===== =================== =================================
west        63    M4    0.084 x 0.024       ``vi_*`` at 5.81 to 50.26
east        63    M4    0.084 x 0.024       ``vo_*`` at 5.81 to 50.26
north       137   M5    0.024 x 0.084       ``m_axis_*`` at 116.26 to 131.52,
                                            ``s_axis_*`` at 148.70 to 163.97
south       113   M5    0.024 x 0.084       ``scan_in`` at 26.54 to 90.48,
                                            ``clk`` at 111.50, ``reg_*`` at
                                            116.30 to 177.60, ``scan_out`` at
                                            184.56 to 210.14
=========== ===== ===== =================== =================================

``VDD`` and ``VSS`` are 41 straps each on M9, 1.6 um wide. The abstract
marks ``clk`` and ``reg_clk`` as clock pins (``USE CLOCK``). It leaves out
the obstructions that stand for a single pin's own wire and short ones
within the end-of-line keep-out beyond a pin (89 shapes in the base), since
a top's wire that lands on the pin otherwise finds that metal in its
keep-out (run R21). The other obstructions cover M1 to M9 and also the cells' threshold implant layers
(RVT, LVT and SLVT, N and P), which a top-level router does not use.
The cut layers V1 to V8 carry obstructions taken from the block's GDS
(``scripts/abstract_cuts.py``): every cut within 0.3 um of the outline as
drawn, and the outline inset by 0.3 um as one rectangle a layer, so that a
top's via keeps the kit's cut spacing to the block's, also on a pin, where
the block's own via may stand. A chip may still run metal across the block
in gaps of the metal obstructions, but places no via on V1 to V8 over it. A cut that lies partly on a signal pin is
given in pieces split along the pin's edges, which together are the cut.
In the base's abstract of run R40: 18 boxes on V2, 94 on V3, 178 on V4,
103 on V5 and 23 on V6, from cuts near the outline, 22 of them split. The
other revisions' abstracts get the same when ``make handoff`` writes them,
and run R40 wrote every revision's. The shares of the metal layers:

===== ============== ===== ==============
layer share of die   layer share of die
===== ============== ===== ==============
M1    91%            M6    45%
M2    93%            M7    17%
M3    73%            M8    21%
M4    75%            M9    97%
M5    63%
===== ============== ===== ==============

The base's timing models, as ``make handoff`` wrote them from the
sign-off's parasitics in run R40 (read by ``scripts/model_figures.py`` at
40 ps of transition and 10 fF of load), give:

=================================== ==================== ==================== ====================
figure (ps)                         SS                   TT                   FF
=================================== ==================== ==================== ====================
``clk`` insertion, early to late    239 to 300           172 to 217           129 to 171
``reg_clk`` insertion               83 to 100            63 to 74             50 to 59
minimum period of ``clk``           909.6                744.8                656.7
``clk`` to ``vo_valid``             418 to 446           296 to 313           225 to 237
``clk`` to ``m_axis_tdata[0]``      412 to 447           290 to 310           219 to 231
``clk`` to ``s_axis_tready``        442 to 526           309 to 375           232 to 286
``reg_clk`` to ``reg_ack``          242 to 264           170 to 182           127 to 134
setup, hold at ``vi_valid``         36.2, 159.3          14.5, 119.0          8.1, 95.4
setup, hold at ``s_axis_tvalid``    93.2, 143.7          60.0, 105.9          44.2, 87.7
setup, hold at ``reg_req``          66.9, -14.3          40.0, -1.8           25.9, 2.0
largest hold                        193.5                135.8                104.8
                                    (``scan_in[6]``)     (``scan_in[6]``)     (``scan_in[6]``)
=================================== ==================== ==================== ====================

The hold times at the inputs are large because the block's own clock
insertion sits inside the model. A top whose flops are clocked in step with
the block's registers, not with its ``clk`` pin, meets them with ordinary
margins.

The two revisions' abstracts agree: the same size, and all 378 pins with the
same names, layers and shapes. On the views of run R36 their obstructions
differed by less than
0.7% of the die on M2 to M7, where the border change added cells and
wires, and their timing models by at most 2.8 ps on any of the 685 arcs
at any corner, most of all at ``scan_out[5]`` (2.8 ps later at SS) and
``scan_out[0]`` (1.5 ps earlier). The minimum period of ``clk`` at SS was
914.4 ps there.

The base's views have been used in a trial top (see Trial top). The border
revision's have not, and its GDS has not been compared with the abstract.

Speed grade
-----------

The grade runs ``clk`` at 1.2 GHz. Its RTL, registers, ports and function
are the base's, and it is laid out again with the base's floorplan, pin and
grid scripts, so the chip gets the same abstract and new timing views. The
grade's abstract and models were read from the views that
``make handoff`` wrote of run R40's layouts. The grade's abstract equals
the base's in size (223.02 x 140.13 um) and in all 378 pins, with the same
names, directions, layers and shapes. Its models give (same conditions as
the table above):

=================================== ==================== ==================== ====================
figure (ps)                         SS                   TT                   FF
=================================== ==================== ==================== ====================
``clk`` insertion, early to late    240 to 313           175 to 226           136 to 178
``reg_clk`` insertion               83 to 99             64 to 73             51 to 57
minimum period of ``clk``           814.8                669.8                597.3
``clk`` to ``vo_valid``             426 to 456           301 to 319           228 to 239
``clk`` to ``m_axis_tdata[0]``      369 to 395           268 to 284           208 to 219
``clk`` to ``s_axis_tready``        394 to 452           285 to 327           221 to 254
``reg_clk`` to ``reg_ack``          249 to 271           175 to 187           131 to 138
setup, hold at ``vi_valid``         4.5, 183.5           -0.6, 132.7          2.6, 102.1
setup, hold at ``s_axis_tvalid``    40.1, 170.3          21.5, 125.2          14.5, 97.2
setup, hold at ``reg_req``          55.9, -4.4           32.7, 5.3            21.1, 7.2
largest hold                        198.4                142.8                110.7
                                    (``vi_ls``)          (``vi_ls``)          (``vi_ls``)
=================================== ==================== ==================== ====================

A chip that takes the grade in place of the base must therefore:

* run ``clk`` at 833.33 ps, with the port budgets as shares of that period
  (the grade's block keeps 500.0 ps of it for video inputs and 375.0 ps for
  the streams);
* balance its clock to the grade's insertion, which is about 5 ps longer
  than the base's at SS in run R40 (mean arrival 280.2 ps in the grade's
  sign-off, 274.8 ps in the base's; in run R36 it was 13 ps shorter), and
  time the block's ports with the grade's models;
* take the grade's netlist for its scan patterns. The chains have the base's
  lengths and polarities, but the order of the flops differs.

The supply pins are the same M9 straps. The grade draws more current
(134.1 mW against 124.6 mW at the workload run), and its own static drop is
2.36% on ``VDD`` and 2.30% on ``VSS`` (14.9 and 14.5 mV, run R40) against
2.18% and 2.12% in the base, all within the block's 3%. The grade's abstract has not been placed in a
trial top either.

Low-power revision
------------------

The low-power revision ``lsl_lp`` is the base with every macro clock pin
behind a clock gate of its own inside the memory wrapper. Its function,
registers, ports, pins, outline, macro places and 1.0625 GHz clock are the
base's, and it is laid out again by the base's flow. A macro is clocked
only in the cycles in which it is selected. At the bench's workload run
the block draws about half the base's power, 63.4 mW against 124.6 mW
(run R40); in run R36 (63.5 mW) the macro clock pins took 2.0 mW instead
of 62.8 mW.
Both figures are estimates, because the macros' power rests on typical-only
views. The revision does not carry the border change, so like the base it
has no ``BORDER_KEEP``. The gates are described in the
Derby-LSL specification (Low-power revision).

The revision's abstract and its three timing models were read from views
written by the hand-off's own steps (``flow/handoff.tcl``, one session a
corner) from the layout and the parasitics that run R40 signed off. The
abstract equals the base's in size (223.02 x 140.13 um) and in all 378
pins, with the same names, directions, layers and shapes in the same order.
Its obstructions cover within 1.1% of the die of the base's share on M2 to
M7 and the same share on M1, M8 and M9. The same reading of the base's
models gives the base's table above again, and the two tables compare like
for like. The revision's models give (same conditions as the table above):

=================================== ==================== ==================== ====================
figure (ps)                         SS                   TT                   FF
=================================== ==================== ==================== ====================
``clk`` insertion, early to late    228 to 297           163 to 220           124 to 176
``reg_clk`` insertion               83 to 99             63 to 73             50 to 58
minimum period of ``clk``           909.9                743.6                655.1
``clk`` to ``vo_valid``             400 to 430           283 to 301           215 to 227
``clk`` to ``m_axis_tdata[0]``      384 to 413           274 to 291           210 to 221
``clk`` to ``s_axis_tready``        386 to 437           281 to 320           220 to 251
``reg_clk`` to ``reg_ack``          243 to 264           171 to 182           128 to 135
setup, hold at ``vi_valid``         26.0, 175.8          18.4, 122.5          20.4, 93.3
setup, hold at ``s_axis_tvalid``    77.7, 133.9          40.5, 101.9          25.5, 83.0
setup, hold at ``reg_req``          60.4, -8.2           37.0, 2.0            24.3, 4.3
largest hold                        195.1                142.4                113.6
                                    (``scan_in[11]``)    (``scan_in[11]``)    (``scan_in[11]``)
=================================== ==================== ==================== ====================

The revision's clock tree was built again with the rest of the layout.
Against the base's models of the same run (``scripts/compare_models.py``,
run R40), the insertion of ``clk`` is 3 to 10 ps shorter at SS, while that
of ``reg_clk``, which clocks no macro, is within 1 ps of the base's.
``s_axis_tvalid`` needs 77.7 ps of setup at SS instead of 93.2 ps, and the
largest hold at an input rises from 193.5 to 195.1 ps. Arcs move both
ways, clock-to-output by -134.1 ps (``scan_out[7]``) to +59.9 ps
(``vo_rgb[41]``) at SS, setup by -49.7 to +93.3 ps and hold by -67.1 to
+38.5 ps, and the largest input load by -8.0 to +14.3 fF. The minimum
period of ``clk`` at SS is 909.9 ps, against 909.6 ps in the base.

A chip that takes the revision in place of the base must therefore:

* time the block's ports with the revision's models. They have the base's
  685 arcs, but the values differ by up to 134 ps at SS, and a top that was
  timed with the base's models must be timed again;
* balance its clock to the revision's insertion, which is 3 to 10 ps
  shorter than the base's at SS for ``clk`` and within 1 ps of it for
  ``reg_clk``, and drive the load of the revision's ``clk`` pin. The port
  budgets are the base's shares of the period, counted from
  the mean clock arrival at the block's own registers;
* take the revision's netlist for its scan patterns. Every chain has the
  base's length and the base's polarity from ``scan_in`` to ``scan_out``,
  but the flops of chains 0 to 14 are spread over the chains in another
  way, and the order differs in every chain, chain 15 included.

In shift mode ``scan_en`` opens every macro clock gate, so the macros see
the test clock as in the base. The supply pins are the same M9 straps. The
revision draws less current, and its own static drop is 0.90% on ``VDD``
and 1.02% on ``VSS`` (5.7 and 6.4 mV, run R40) against 2.18% and 2.12% in
the base.

The revision's abstract has not been placed in a trial top, nor its
models compared with flat timing of the block inside a top, nor its GDS
with the abstract.

Metal-only revision
-------------------

The metal-only revision ``lsl_metal`` is the base with the approved
tuning's start-up behaviour, wired in metal alone with five of the base's
spare cells. Its cells, their places, the fill, the clock tree, the supply
grid, the pins and every mask from V4 up are the base's, so wafers held
before metal can take it. Software sees two differences:

====== ========= ============================ ============ ============
index  register  field                        base         lsl_metal
====== ========= ============================ ============ ============
0x00   ID        identification               0x4C534C01   0x4C534C02
0x01   CONTROL   [0] ``DIM_ENABLE`` at reset  0            1
====== ========= ============================ ============ ============

After a core reset the block therefore dims a bright static object from
the first frame, before the firmware has written anything. A write of 0
turns dimming off as in the base, and a register-port reset alone leaves
``CONTROL`` as it was. The revision does not carry the border change.

``mask_list.txt`` in the revision's folder lists the GDS layers in which
its GDS differs from the base's: V1, M2, V2, M3, V3 and M4. M1, every base
layer and every layer from V4 up are unchanged. That list comes from a
layer-by-layer comparison of the two GDS files (``make metal-mask-list``),
which fails if a base layer or anything from V4 up differs.

The revision's timing models, written like every configuration's from its
DEF (see Views) and read by ``scripts/model_figures.py``, give (run R40):

=================================== ==================== ==================== ====================
figure (ps)                         SS                   TT                   FF
=================================== ==================== ==================== ====================
``clk`` insertion, early to late    239 to 300           172 to 217           129 to 171
``reg_clk`` insertion               83 to 100            63 to 74             50 to 59
minimum period of ``clk``           909.6                744.8                656.7
``clk`` to ``vo_valid``             418 to 446           296 to 313           225 to 237
``clk`` to ``m_axis_tdata[0]``      412 to 447           290 to 310           219 to 231
``clk`` to ``s_axis_tready``        442 to 526           309 to 375           232 to 286
``reg_clk`` to ``reg_ack``          242 to 264           170 to 182           127 to 134
setup, hold at ``vi_valid``         36.2, 159.3          14.5, 119.0          8.1, 95.4
setup, hold at ``s_axis_tvalid``    93.2, 143.7          60.0, 105.9          44.2, 87.7
setup, hold at ``reg_req``          66.9, -14.3          40.0, -1.8           25.9, 2.0
largest hold                        193.5                135.8                104.8
                                    (``scan_in[6]``)     (``scan_in[6]``)     (``scan_in[6]``)
=================================== ==================== ==================== ====================

Release 1.3's models of the revision came from a DEF read without the
layer resistances and gave up to 8 ps more on the clock insertion and the
clock-to-output arcs (254 to 322 ps of ``clk`` insertion at SS).

A chip that takes the revision in place of the base must therefore:

* time the block's ports with the revision's models, and balance its clock
  to their insertion;
* expect ``ID`` 0x4C534C02 and ``CONTROL`` 1 after a core reset;
* take the revision's netlist for its scan patterns. The chains, their
  lengths, polarities and order are the base's, since no flop was added or
  moved, but the logic into three registers changed, so the patterns'
  captured values must be simulated again.

The supply pins and the grid are the base's, and the static drop at SS is
2.18% on VDD and 2.12% on VSS (run R40). The
revision's abstract has not been placed in a trial top, nor its models
compared with flat timing of the block inside a top, nor its GDS with the
abstract.

Compact derivative
------------------

The compact derivative ``lsl_compact`` is the base's netlist laid out
again in a die of 223.02 x 119.07 um (26,555 um2) instead of 223.02 x
140.13 um, for a chip whose floorplan gives the block a smaller slot. Its
function, registers, reset values, ``ID`` (0x4C534C01), ports, clocks,
modes and constraints are the base's, and it does not carry the border
change. The macro band along the north edge is the base's; the die is
21.06 um shorter at the south, where the rows below the band were mostly
empty.

The abstract is new. It has the same 378 pins with the base's names,
directions, layers and shapes, on the same edges and in the same order
along each edge, and the sign-off holds the ports and that order against
the base's layout. The north and south pins keep their positions; only the
video pins move, because the south band they sit in is shorter:

=========== ===== ===== ========================== ==========================
edge        pins  layer base (um)                  lsl_compact (um)
=========== ===== ===== ========================== ==========================
west        63    M4    ``vi_*`` at 5.82 to 50.27  ``vi_*`` at 5.48 to 29.53
east        63    M4    ``vo_*`` at 5.82 to 50.27  ``vo_*`` at 5.48 to 29.53
north       137   M5    as the base                the same positions
south       113   M5    as the base                the same positions
=========== ===== ===== ========================== ==========================

``VDD`` and ``VSS`` stay on M9 with the base's widths and pitch, over the
shorter height. The static drop is 2.16% on ``VDD`` and 2.11% on ``VSS``
(base 2.18% and 2.12%, run R40).

The timing models are new (run R40, same conditions as the base's table):

=================================== ==================== ==================== ====================
figure (ps)                         SS                   TT                   FF
=================================== ==================== ==================== ====================
``clk`` insertion, early to late    251 to 329           181 to 238           139 to 186
``reg_clk`` insertion               82 to 98             63 to 73             50 to 57
minimum period of ``clk``           914.5                743.3                653.2
``clk`` to ``vo_valid``             453 to 479           316 to 332           236 to 247
``clk`` to ``m_axis_tdata[0]``      427 to 460           300 to 320           226 to 239
``clk`` to ``s_axis_tready``        449 to 547           319 to 387           243 to 293
``reg_clk`` to ``reg_ack``          246 to 267           173 to 184           129 to 136
setup, hold at ``vi_valid``         43.8, 173.2          28.9, 117.3          28.8, 88.5
setup, hold at ``s_axis_tvalid``    73.5, 165.3          39.0, 120.1          27.3, 95.8
setup, hold at ``reg_req``          66.7, -14.4          39.0, -1.4           25.4, 2.4
largest hold                        207.4                148.2                117.8
                                    (``scan_in[14]``)    (``scan_in[12]``)    (``scan_in[11]``)
=================================== ==================== ==================== ====================

Against the base's models of the same run (``scripts/compare_models.py``,
run R40), the ``clk`` insertion at SS is 12 to 29 ps longer and that of
``reg_clk`` about 1 ps shorter, and the outputs leave later
(``m_axis_tdata[0]`` by 13 to 15 ps at SS, the latest output by 19 ps). The
inputs' setup and hold times differ from the base's as well (7.6 ps more
setup at ``vi_valid`` and 13.9 ps more on the largest hold at SS), so the
top's budgets must be taken from these models, not the base's.

A chip that takes the derivative in place of the base must:

* give the block the smaller slot, and place the video pins again along the
  west and east edges at the positions of the new abstract, in the base's
  order;
* time the block's ports with the derivative's models, and balance its
  clock to their insertion;
* take the derivative's netlist for its scan patterns. The 16 chains are
  stitched again by location, so their order differs from the base's,
  while their ports, clocks and count are the same.

Its spare cells stand in the same four groups beside the same units, for a
later metal change of its own. Its abstract has not been placed in a trial
top, nor its models compared with flat timing of the block inside a top,
nor its GDS with the abstract.

Seven-row derivative
--------------------

The seven-row derivative ``lsl_f7`` feathers over seven cell rows instead of
five (see the Seven-row derivative section of the specification). Its pins,
their order and places, its outline and its ``ID`` (0x4C534C01) are the
base's, so it takes the base's slot, and software cannot tell the two apart
by ``ID``. It reads the map on ``s_axis`` four rows ahead instead of three,
and that is a change for the chip's DMA, which must send the two passes in
the derivative's order and leave more vertical blanking:

=========================== ============================ ============================
                            base                         ``lsl_f7``
=========================== ============================ ============================
look-ahead row in line      ``r+3``                      ``r+4``
``2r+1``
before the frame            ``LA0 LA1 LA2``              ``LA0 LA1 LA2 LA3``
stream order                ``... | LA3 C0 LA4 C1 ... |  ``... | LA4 C0 LA5 C1 ... |
                            C(R-3) C(R-2) C(R-1)``       C(R-4) ... C(R-1)``
vertical blanking of a      ``4*C + 9*N + 13*K +``       ``5*C + 9*N + 13*K +``
dimmed frame, cycles        ``9*ceil(N/4) + 400``        ``9*ceil(N/4) + 400``
=========================== ============================ ============================

``tuser`` marks the first beat of ``LA0`` and of ``C0`` in both, and a frame
of four rows is ``LA0 LA1 LA2 LA3 C0 C1 C2 C3`` in both. For taller frames
each order breaks the other block's pass-order check, which sets
``IN_ORDER`` and discards the rest of the frame's map. At full width with 512 labels, all of them roots, the
derivative needs 22,416 cycles of vertical blanking, well within the 45
blank lines of a 2160-line frame. The completion pass, the frame timing and
the registers are the base's.

The derivative's hand-off views (``make handoff``, folder
``build/handoff/f7``) are written as the base's, from its own sign-off's
parasitics. Its clock slew margin is as thin as the base's: 59.0 ps at
TT against 60 ps (the base: 59.1 ps), with 11.4 ps of hold at FF (the
base: 17.6 ps, run R40). Its static drop, 2.18% on ``VDD`` and 2.12% on
``VSS`` (the base: 2.18% and 2.12%), is within the block's 3%, and the
chip's grid over it should be no weaker than over the base.

Functional fixes
----------------

``lsl_fix`` is the revision that ships. It is the border change with the
metal-only revision's start-up behaviour, made as a late change on the
border change's routed database (see the Functional fixes section of the
specification). Its outline, pins, pin order, macro places, clock tree and
supply grid are the border change's, held by its sign-off against the
border change's final layout, so a chip laid out for the base or the border
change takes it in the same slot. Its views are in ``build/handoff/fix``,
written like every configuration's from its own sign-off's parasitics
(``make fix-handoff``). Its port figures against the border change's
(``scripts/model_figures.py`` on the models of run R40):

=================================== ===================== =====================
figure (ps), SS                     border change         ``lsl_fix``
=================================== ===================== =====================
``clk`` insertion, early to late    239 to 300            239 to 300
minimum period of ``clk``           915.4                 906.7
``clk`` to ``vo_valid``             418 to 446            418 to 446
``clk`` to ``s_axis_tready``        442 to 526            442 to 510
setup, hold at ``vi_valid``         36.2, 159.3           35.8, 159.6
setup, hold at ``s_axis_tvalid``    93.5, 143.3           81.1, 141.0
largest hold                        193.5                 194.0
                                    (``scan_in[6]``)      (``scan_in[6]``)
=================================== ===================== =====================

The sign-off gives +34.7 ps of setup at SS, +18.2 ps of hold at FF and
2.18% (VDD) and 2.12% (VSS) of static drop at SS (run R40), on the border
change's grid.

Software sees two differences from the border change:

====== ========= ============================== ============== ============
index  register  field                          border change  ``lsl_fix``
====== ========= ============================== ============== ============
0x00   ID        identification                 0x4C534C01     0x4C534C03
0x01   CONTROL   [0] ``DIM_ENABLE`` at reset    0              1
====== ========= ============================== ============== ============

After a core reset the block therefore dims a bright static object from the
first frames, before the firmware has written anything, and a register-port
reset alone leaves ``CONTROL`` as it was. ``BORDER_KEEP`` still resets to
0, so the firmware must write ``CONTROL`` as 3 to keep objects at the
picture edge undimmed, as with the border change. A write of 0 turns
dimming off.

The chip's video timing and DMA must take four points into account. They
hold for every revision.

* Horizontal blanking must be at least ``max(11, 4*N + 68 - C)`` cycles, with
  ``N`` labels in use and ``C`` cell columns (specification, Blanking). The
  first term covers the fetch of the look-ahead row that each pixel row needs
  last, written in the blanking just before its line. With fewer cycles that
  row comes too late, and logos are feathered over fewer rows than specified.
  Broadcast timings give far more blanking. The limit matters for small
  pictures such as picture in picture and menus, whose timing generator must
  give at least 11 cycles (22 pixel periods at two pixels a cycle).
* The vertical blanking bound counts the frame that has just ended, whose
  map is looked ahead. Before the first frame of a narrower size it is
  therefore the wider frame's bound (specification, Blanking).
* The first frame after a width change is dimmed on its line 0 alone, from
  rows 0 to 2 of the old map (``lsl_f7``: rows 0 to 3), as the specification
  states in Errors.
* The DMA must send every frame's map in turn, in the stream order of the
  specification (Map streams). ``R`` is the frame's own height, ``H/2``, also
  where the block wrote fewer rows (a taller frame, a short frame's last
  row): the source sends those rows too, with any records. The block takes
  at most one map beat a cycle, and the old map still arrives whole after a
  size change,
  so the map is used again from the third frame at the new size only when
  the old map has been taken in time, and otherwise some frames later. The
  specification (Errors) gives the exact condition. With the bench's timing,
  for example, 64 x 32 frames after 3840 x 32 ones use the map from the
  seventh on. A frame that
  ends without its pass leaves the DMA a map behind, and the block then
  discards one pass at a beat a cycle, so a late DMA catches up and no older
  map is ever used as valid. A late map is held to the order of its own
  frame's height, so a DMA that keeps each map in that order sets no
  ``IN_ORDER`` after a size change (specification, Map streams).

A chip that takes ``lsl_fix`` in place of the base or the border change
must also time the block's ports with the revision's models, balance its
clock to their insertion and take the revision's netlist for its scan
patterns, since the logic into the changed registers differs. Its abstract
has not been placed in a trial top, nor its models compared with flat
timing of the block inside a top, nor its GDS with the abstract.

Trial top
---------

``lsl_top`` takes the base as a chip would, through ``build/handoff/base``:
the abstract, the GDS and the three timing models, with a shell of
registers around it (see the Trial top section of the specification). It is
signed off as a level of its own, fed from above through Pad. The figures
below are those of release 1.6 (runs R21 to R25), whose block had 21 M9
straps a net, and its drop figures are at TT (0.7 V), unless a row names a
later run. The trial top was last laid out and signed off in run R40, on
the base's views of that run, whose abstract has obstructions on the cut
layers. What it showed about each view:

================================ ==============================================
view                             what the trial top showed
================================ ==============================================
abstract, pins                   All 376 signal pins were reached straight across
                                 the ring from top pins on the same layer and at
                                 the same position. Top wires and vias reach
                                 into the block's outline at most 0.091 um
                                 (run R40), on its pins and at 16 places beside
                                 them. One top net (``net468``) runs 5.5 um on
                                 M6 along the south edge, 0.048 to 0.080 um
                                 inside, where the abstract has no M6
                                 obstruction.
abstract, cut layers             As written by the router's abstract writer, the
                                 abstract had obstructions on metal alone. At
                                 four ``scan_in`` pins the top's via on the pin
                                 stood 24 nm from the block's own via there,
                                 against 33 nm on V4 (run R38). With the cuts
                                 near the outline as obstructions, no two cuts
                                 of the top and the block stand closer than the
                                 kit's spacing, measured over the whole die
                                 (run R40). Given whole, a cut lying partly on a
                                 pin left the router no access point at 10
                                 pins (run R39); split along the pin's edges,
                                 none.
abstract, obstructions           As released, the abstract kept a pin's own
                                 wire as an obstruction past the pin's inner
                                 end, and the top's routing check failed with
                                 38 end-of-line keep-out markers at 19 pins. The
                                 abstract now leaves those shapes out; cutting
                                 notches into the larger obstructions instead
                                 shut 54 pins off from the router.
abstract, clock pins             ``clk`` and ``reg_clk`` are clock pins, and the
                                 tree builder took each as a sink.
timing models, insertion         The tree builder read the model's clock insertion
                                 (about 290 ps at SS) and reached the block's
                                 ``clk`` pin at 29 ps and the shell's flops at
                                 311 ps, so the shell is balanced against the
                                 block's registers with no hand work.
timing models, hold at the       Before any repair every block input met hold,
block's inputs                   the worst by 37.7 ps at FF (``scan_in[15]``).
                                 The 484 hold buffers of the top stand at its own
                                 input ports, whose minimum delay of 0 counts
                                 from the mean arrival of a 311 ps tree with 5%
                                 derates on both sides.
timing models against flat       Within 3.1 ps on every path but the resets
                                 (run R24). At ``rst_n`` and ``reg_rst_n`` the
                                 models are 102 and 98 ps more optimistic on
                                 setup at SS (run R40), because the block's reset bound,
                                 a maximum delay that ignores clock latency,
                                 becomes a setup arc in the model that counts
                                 the block's inner clock latency.
timing models, input loads       Each input's smallest capacitance in the
                                 models is the effective load that a
                                 ``BUFx4_ASAP7_75t_R`` sees through the pin's
                                 own wire inside the block. Hold and other
                                 early paths read it, while setup and the
                                 electrical limits read the whole net. At
                                 ``scan_in[10]`` to ``[12]``, where 20.7 fF lies
                                 behind a 1 kohm wire, the models are then 8.9
                                 to 12.1 ps pessimistic on hold against flat
                                 timing (run R24).
shift mode                       The models have no shift arcs. Flat, every path
                                 through the block's ``scan_en``, ``test_mode``,
                                 reset and scan pins has non-negative slack, the
                                 worst hold being +35.4 ps at FF
                                 (``scan_in[14]``, run R40).
supply                           Fed from above: a Pad strap over every other
                                 pair of the block's M9 straps, joined to it by
                                 V9 arrays every 1.08 um, with bumps every
                                 12.96 um along each Pad strap. At SS the block
                                 then drops 2.52% on VDD and 2.56% on VSS, over
                                 its share of 2.5%, the top 0.41% and 0.47%
                                 (0.5%), and both levels in one analysis 2.75%
                                 and 2.71% (run R40). The sum on VSS, 3.04%, is
                                 a listed miss. Fed at the ends
                                 of its M9 straps only, the block alone drops
                                 7.85% on VDD and 8.06% on VSS (run R21).
supply, the block's current      A top's drop analysis draws the block's
                                 current at the middle of each M9 strap, one
                                 point each. Given in pieces, the straps are
                                 tied together through the instance and the
                                 block reads almost no drop. The abstract keeps
                                 one shape a strap, which is conservative.
================================ ==============================================

A chip that takes the base should therefore:

* time the block flat (its routed netlist ``lsl.v`` and the sign-off's
  ``lsl_CORNER.spef`` read with ``-path``) for the reset pins and for shift
  mode, since the models are optimistic at the resets and have no shift
  arcs, and for ``scan_in[10]`` to ``[12]`` if it drives them with a cell
  stronger than ``BUFx4_ASAP7_75t_R``;
* balance its flops against the model's clock insertion, as the trial top's
  tree did, and expect its own input ports, not the block's, to take the
  hold buffers;
* feed the block's M9 straps along their whole length from above, as the
  trial top does: a Pad strap of the same net over each strap, joined by
  V9 every 1.08 um or closer, with bumps along it. Fed at the ends only,
  the block misses its share of the drop about three times over;
* set its bump pitch from an analysis of both levels together with its own
  bump map (see Supply);
* route to each pin straight from the die edge, as the trial top did, and
  keep its own wires out of the block's outline. The abstract does not
  forbid every layer right at the edge: the trial top of run R40 ran one
  net on M6 up to 0.080 um inside the south edge (see Trial top).

Edges and pins
--------------

Pins sit on the edges that the data flow asks for, so the top can route
straight to its neighbours:

========================= ======= ===========================================
ports                     edge    note
========================= ======= ===========================================
``vi_*``                  west    south band, below the macros
``vo_*``                  east    south band, below the macros
``m_axis_*``              north   over street S3, above the map writer
``s_axis_*``              north   over street S4, above the map reader
``scan_in``, ``scan_en``, south   west of the centre
``test_mode``, ``rst_n``
``clk``                   south   centre
``reg_*``                 south   east of the centre
``scan_out``              south   east end
========================= ======= ===========================================

Ports
-----

Input budgets are 40% of the period for video, 55% for the streams and 50%
for the register port, taken from the mean clock arrival at the block's
registers, and output budgets are the same shares. The top must therefore
deliver each input with the rest of the period, measured to that mean
arrival, and not to the ``clk`` pin. For the streams the block keeps 45% of
the period, 423.5 ps, of which the 30 ps setup uncertainty leaves 393.5 ps
(375.0 ps and 345.0 ps in the speed grade).

Every output but two comes straight from a flop. ``s_axis_tready`` and
``m_axis_tvalid`` pass one gate after their flops that forces them low while
the core is in reset, because no port may accept or offer a transfer while
the logic behind it is in reset. The gate's other input is the core reset
from its synchronizer, so a path to each of these pins starts there
and runs through the reset's buffers. In ``test_mode`` the synchronizer is
bypassed, and the two pins then follow ``rst_n`` through logic alone.

The ports were measured on the routed base of run R36 at SS, in a
timing session of the router with that database, its sign-off's SPEF,
``lsl_func.sdc`` and the SS libraries only, the clock tree marked as built,
and ``report_checks -to [get_ports {s_axis_tready m_axis_tvalid}]``, or
``-from`` for an input. The mean clock arrival was 310.1 ps. The two gated
outputs gave:

=================== ========== ========== ============= ============ ======
port                gate       gate delay worst path    pin arrival  slack
                               (ps)       starts at     after mean   (ps)
                                                        arrival (ps)
=================== ========== ========== ============= ============ ======
``s_axis_tready``   OA21x2     38.7       its own flop  275.5 (65%)  +112.8
``m_axis_tvalid``   OA21x2     46.4       core reset    243.0 (57%)  +138.5
=================== ========== ========== ============= ============ ======

The gate itself therefore takes 9% and 11% of the 423.5 ps. The worst path
to ``s_axis_tready`` starts at ``u_map_in.u_pin_buffer.not_full``, and from
the core reset the pin has +142.4 ps. From its own flop
(``u_map_out.out_valid``) ``m_axis_tvalid`` has +139.8 ps. The same session
on the border layout of run R36 gave +112.7 ps and +138.1 ps for the worst
paths.

Data inputs (``vi_rgb``, ``s_axis_tdata``, ``tlast``, ``tuser``, ``tdest``
and the register port) reach their first flop through buffers and at most
the flop's load-enable gate. The handshake and framing inputs pass some
logic first, because they steer the pin FIFOs and the frame counters in the
cycle in which they arrive (gates counted on the worst path, without
buffers and inverters):

=================== ============== ===========
input               gates to flop  slack (ps)
=================== ============== ===========
``s_axis_tvalid``   3              +37.9
``m_axis_tready``   6              +41.9
``vi_ls``           3              +241.9
``vi_valid``        3              +243.6
``vi_fs``           2              +259.1
=================== ============== ===========

Clocks and resets
-----------------

``clk`` (1.0625 GHz, or 1.2 GHz for the grade) and ``reg_clk`` (250 MHz)
are asynchronous. The block
builds its own tree for each from the south-centre pin. Both resets are
asynchronous inputs, asserted at any time and released through the block's
own synchronizers, so the top needs no reset synchronizer for them. In
``test_mode`` the synchronizers are bypassed and the reset pins act
directly.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold the ``clk`` flops and chain 15 the ``reg_clk`` flops. ASAP7's scan flop
has only an inverting output, so a chain inverts once per flop, and a
pattern must be loaded with the polarity of its position. The chain lengths
and polarities are printed by the project's scan check. The flops that the
border change adds join the existing chains, so its chain lengths differ
from the base's.

A capture must pulse ``clk`` and ``reg_clk`` one at a time. The test mode
constraints cut hold between the two clocks, and the ``reg_clk`` tree
reaches its flops about 110 ps before the ``clk`` tree at FF. With both
clocks pulsed together, the ``reg_clk`` flops ``u_reg_port.core_req``,
``core_we``, ``core_addr`` and ``core_wdata`` race into the ``clk`` flops
``u_regs.u_request_sync.stage1``, ``u_regs.access_we``, ``access_addr`` and
``access_wdata``, whose hold is missed by up to 94.6 ps at FF (21 flops, run
R36). A pattern that pulses both clocks must mask the values that those 21
flops capture.

Supply
------

VDD and VSS pins are the M9 straps of the block's top mesh. The block's own
sign-off feeds them along their whole length and gives static drop and
power at SS (0.63 V, 100 C). Every drop and power figure of these notes is
at SS unless it names another corner. The base drops 2.18% on ``VDD`` and 2.12% on ``VSS``
(13.7 and 13.4 mV) at the workload run's 124.6 mW (run R40).
In a top the 3% per rail is shared, 2.5% for the block fed from above along
its straps and 0.5% for the top's grid (Trial top, above).

The trial top places its bumps 12.96 um apart along every Pad strap. That
pitch comes from the point load of the hierarchical sign-off, which draws
the block's current at the middle of each strap, and it keeps such a load
of 8.6 mA midway between two bumps within the top's 0.5%. It is much denser
than a flip-chip bump map usually is, and it is not a figure of the block.
The analysis of both levels together, the block's layout with the top's Pad
straps and V9 over it and fed at the bumps, draws the current where the
cells stand. On VSS, in percent of 0.7 V at TT (release 1.6, run R23, and
run R25 again at 12.96 um):

=========== ========================= ==========================
bump pitch  top's sign-off            both levels together
=========== ========================= ==========================
12.96 um    0.39                      2.69
16.2 um     0.50                      2.77
21.6 um     0.69                      2.67
25.92 um    0.83                      3.00
40 um       1.27                      3.04
=========== ========================= ==========================

The drop of both levels does not fall steadily with the pitch, because the
memories load the straps unevenly and the result follows where the bumps
fall against them. The worst point is at the union-find table and the
statistics banks, about 122 um up the block. The chip must therefore analyse
both levels together with its own bump map, against 3% per rail, and not
take a pitch from this table.

Channels and pin access
-----------------------

The design's risk was never timing but the sixteen macros' pins. Each big
row memory brings 128-bit words to one long edge on M4, and at 56%
utilization the macros take most of the north half of the die. The
floorplan answers this in three ways.

First, macros share streets. Two macros face each other across every
street, pins inwards, and the unpack logic of their words sits in the
street, so only the selected pixels, labels or levels travel south. Five
streets of 15.7 um remain after the macro columns, just over the 15 um that
one pack and unpack stage needs.

Second, pin access decides the exact macro positions. The macro pins are
24 nm squares on the edge, and the M4 obstruction starts 100 nm inside. A
column whose edge lay 12 nm inside an M5 track made the router reach its
pins by vias that hit the obstruction, and nearly all of the 631 router
markers of the first route (run R01) sat on one such edge. Every column with
its pins on the west edge therefore stands so that the nearest M5 track
runs just outside its pin edge, and stacked macros stand two M4 pitches
apart so that the seam between them has free tracks.

Third, nothing but signals uses M7. The supply grid goes from M6 to M8 and
M9 through stacked vias, and M7 is left whole for the long wires over the
macros, which is where the look-ahead and completion passes cross from the
stream pins to the street logic. The abstract shows the result: the block's
own wires cover 15% of M7, against 62% to 93% of M1 to M5 (run R36).
