Derby-LSL design review
=======================

The plan was reviewed before design work by readers with no part in it, who
worked concrete cases through it. A second reading of the plan and the
requirements added cases S1 to S5, and the specification work added D1 to
D3. A reading of the signed-off block (run R06) added L1 to L8. The plan of
the 1.2 GHz speed grade was reviewed in the same way (F1 to F7), and the
grade as specified, with the released RTL and no pipeline change, was read
again by a reader with no part in it (G1 to G8). The plan of the
low-power revision was reviewed before its RTL (P1 to P4), and each of its
two changes was then read by a reviewer with no part in it, the macro clock
gates (M1) and the tree to the gated pins (K rows). The plan of the
metal-only revision was read by a reader with no part in it, with the
released design, the spare-cell script and the sign-off's notes on frozen
layouts (E1 to E7). The plan of the compact derivative was read by a
reader with no part in it, who integrated the areas over the macro places
(A1 to A5), and a reading of release 1.3 added H1 and H2. A reading of
release 1.4 added H3 to H5, the plan of the trial top was read by a reader
with no part in it (T1 to T5), and building the trial top found T6 to T12, and its release run T13.
A report of V4 spacing faults in the release 1.11 top's GDS added T14.
A reading of release 1.5 added V1, the plan of release 1.6 was read by a
reader with no part in it (V2 to V6, and V9 from its minor findings), and
building it found V7 and V8. For release 1.7 the plan of release 1.6 was
read again (W5), the plan of the seven-row derivative was read by a reader
with no part in it (W1 to W4), and building the derivative found X1, X2 and
X4 (run R28's probe X3 is X2 at full width). A reading of release 1.7 added
Y1 to Y4, the plan of release 1.8 was read by a reader with no part in it
(Y5 to Y9), and tracing the faults for ``lsl_fix`` found Z1 to Z3.
Simulations of the RTL at its ports after size changes, core resets and
broken passes, and a trial layout of the mended base at SS, added Q1 to Q8.
Simulations of the release 1.9 RTL at its ports added Q11 and Q12, and
simulations of the release 1.10 RTL at its ports Q13 and Q14, and
simulations of the release 1.11 RTL at its ports Q15.
Each row
gives the failing case, its severity, what the design does about it, and the bench run or flow step
that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Upper row A B C A D: the second lookup of A returns a label that
       is no longer a root, and a write to it loses a union.
     - serious
     - No entry is written unless it is a root. Labels linked in the row
       are flagged, and a pair with a flagged label is queued and settled
       by full finds in the flatten (specification, Labeler).
     - test=labels (labels against the model and a flood fill)
   * - R2
     - Flops on every macro pin stretch the statistics update over four
       edges; columns 10, 11, 13, 14 under one run count 2 instead of 4.
     - serious
     - Statistics banks and the union-find lookup have no output register.
       Banks are written one edge after the read with a one-deep bypass,
       and the lookup bypasses the two previous links.
     - test=gaps (one-, two- and three-cell gaps, statistics read back)
   * - R3
     - The previous-frame vote has no data path: holding objects for three
       rows needs 40,320 bits.
     - serious
     - The map is read twice per frame, a look-ahead and a completion
       pass, told apart by tdest.
     - test=logos (a static and a moving logo over several frames)
   * - R4
     - Nine level slots live at line 2r+2.
     - minor
     - Removed by R3: at most six slots are live.
     - test=workload
   * - R5
     - A skipped resolver applies the old remap table to new labels.
     - serious
     - The remap table is valid only after a complete run; a frame after
       an abandoned run is not dimmed.
     - test=vblank (0 to 10,000 cycles of vertical blanking)
   * - R6
     - After a reset or a size change the map mixes frames, and unknown
       tables make vo_rgb unknown.
     - serious
     - Map-valid flag, object valid vector in flops, no memory content
       used before it is written.
     - test=resets, and every run in the four-state simulator
   * - R7
     - A full-frame component overflows 63 bits of statistics.
     - serious
     - Count of 11 bits, all fields stop together at 2047 cells, the fold
       keeps the larger entry whole.
     - test=persist (all-persistent 3840 x 144 frame), test=wide (ticker band)
   * - R8
     - A core reset just after the core's acknowledge raises reg_ack during
       the reset, and the write is lost.
     - serious
     - The core reset reaches the register-port domain one flop sooner than
       the acknowledge and cancels it; a pending request is served after
       the reset.
     - test=regport
   * - R9
     - M6 and M8 are both horizontal and never cross; M6 does not cross the
       macros' M4 supply pins.
     - minor
     - M5 straps cross the macro pins; joins only where layers cross.
     - floorplan check in CI, sign-off grid and ir
   * - S1
     - Arch case A . B . C . C . A: linking the unflagged side under a
       flagged one makes B and C each other's parent.
     - serious
     - Only two unflagged labels are linked at once; every other pair is
       queued and the flatten drops pairs that share a root.
     - test=labels (arch mask)
   * - S2
     - After dropped output records the damaged map is declared valid at
       the next frame start, which is exactly the frame that reads it.
     - serious
     - Map-valid is set only at the end of a frame that wrote its whole map
       without a drop or an input error.
     - test=streams (output drop, then the next frame)
   * - S3
     - A core reset after reg_ack rose repeats the access, and the repeated
       acknowledge answers the next request.
     - serious
     - Once reg_ack has risen it stays high until reg_req falls, and that
       request is not passed to the core again.
     - test=regport
   * - S4
     - The border flag is lost for a large object that reaches only the
       bottom edge, because its entry saturates first.
     - serious for the change
     - The border flag is ORed into the entry on every update and every
       fold, even after saturation. This belongs to the border change.
     - not built: the border change comes as an ECO
   * - S5
     - The core reset's asynchronous assertion reaches reg_ack unsynchronized.
     - serious
     - The asynchronously asserted stage is followed by two ordinary reg_clk
       flops before it acts on any functional flop.
     - test=regport; sign-off crossings on the final netlist
   * - D1
     - Finds on the union-find table before a row's flatten have no bounded
       depth: links within one row can chain over half the row.
     - serious
     - The flatten first flattens the table in label order, then settles
       the queued pairs from roots read off the flat table.
     - test=labels (long runs over many upper labels)
   * - D2
     - The completion pass of the frame after a reset was tied to the
       previous frame, so every later frame discarded its own records.
     - serious
     - A pass belongs to the frame whose permit took its row 0, and unused
       permits are withdrawn at the frame end.
     - test=workload, test=streams
   * - D3
     - A vi_fs that cuts off the last row's completion left the resolver's
       objects and the map-valid flag as they were.
     - serious
     - Such a frame start abandons the run (SHORT_VBLANK) and clears
       map-valid.
     - test=vblank (0 and 10 cycles of blanking)
   * - L1
     - ``scan_en`` was held by case analysis in both modes, so the tree from
       its pin to every SE pin and clock-gate test enable, and the capture
       edge after shift, were timed in no mode.
     - serious
     - The shift mode holds only ``test_mode``, so shift, capture and the
       ``scan_en`` tree are timed at 10 ns. This showed an unbuffered
       ``scan_en`` port and a 59 ps hold miss at an SE pin, because the
       flow had never seen the port free. The flow now reads the function
       mode with ``scan_en`` free, and both misses are gone.
     - sign-off slack and electrical in mode shift, run R07
   * - L2
     - The floorplan, constraint, scan shift and four-state reset checks
       had never been seen to fail.
     - moderate
     - Each has faults that the sign-off plants and must see caught (macro
       moved, overlapped or turned, input and output delay dropped, port
       misnamed, chain cut, crossed or disabled, reset flops without
       reset), and the border change's macro freeze check has two more.
       The dropped input delay was not caught at first, so the constraint
       check now also reads back every input's delay.
     - sign-off faults, run R07 (12 faults for the base, 2 for the change)
   * - L3
     - The layout picture showed only the M8 and M9 mesh.
     - minor
     - ``make picture`` hides the grid and wires, fills and names the
       macros by unit and numbers the streets.
     - the README's picture, run R07
   * - L4
     - The specification still gave about 50,000 standard cells.
     - minor
     - The specification and README give the measured counts and say that
       the requirement's count was an estimate, and why ``FEATHER_ROWS`` is
       5 and 7 is refused.
     - specification, RTL freeze
   * - L5
     - The integration notes said every port was registered next to its
       pin, but ``s_axis_tready`` and ``m_axis_tvalid`` pass a gate driven
       by the reset after their flops.
     - minor
     - No RTL change: the gate keeps the ports from offering or accepting a
       transfer while the logic behind them is in reset, and it takes 9%
       and 4% of the output budget with at least 117 ps of slack. The notes
       state it, with the inputs that pass logic before their first flop.
     - integration notes, Ports
   * - L6
     - The full-frame persistence case (3840x2160) was run by nothing.
     - moderate
     - ``make signoff`` runs it with the bench's simulator.
     - test=persist_full, run R07
   * - L7
     - Setup, hold and power rest on typical-only SRAM views but were not
       marked as estimates in the README's table.
     - minor
     - The table marks them, and says where the macros' power comes from.
     - README
   * - L8
     - The README gave 8 minutes for ``make signoff``, against 25 minutes
       recorded for run R04.
     - minor
     - The README gives the time measured on run R07.
     - README
   * - F1
     - A grade carried in the released sources moves the lines that the
       border patch changes, so the patch fails, and renamed registers stop
       the base from rebuilding to its released netlist.
     - serious
     - The released sources are not touched: the grade is the same RTL,
       synthesized and laid out again in its own build folder. The border
       patches must apply with no offset or fuzz, and the rebuilt base and
       border netlists are held to release 1.0's by their hashes.
     - make signoff (release 1.0 netlists unchanged, border layout)
   * - F2
     - A STRENGTH write that completes just before the vi_fs beat must take
       effect on that beat, so the gain factor cannot be formed ahead of the
       pixel.
     - serious
     - No gain pipeline change is built (specification, Speed grade). The
       factor stays where the base forms it.
     - test=phases (writes one edge before, on and after the frame-start
       copy, at both periods)
   * - F3
     - A registered union-find read makes the flatten's write of label l and
       its read for l+1 fall on one edge; links 8 to 7, 7 to 6 and 6 to 3
       then leave the table unflat.
     - serious
     - The union-find read stays unregistered and the labeler is not
       changed.
     - test=phases (the link chain at the minimum horizontal blanking)
   * - F4
     - The plan's failing-endpoint count charged port paths the whole period
       change, not their share.
     - minor
     - Counted again with the grade's constraints: 392 endpoints on the
       release layout, none on the grade's own layout (run R08).
     - make families, run R08
   * - F5
     - A statistics stage on the sum gains little, and the register readback
       also uses the bank read.
     - minor
     - No statistics stage is built; the readback keeps the base's capture
       phase.
     - test=phases (readback after a resolver run, labels repeating one to
       four cells apart)
   * - F6
     - An earlier lookup puts three merges in flight where the requirements
       describe two.
     - minor
     - The lookup is not moved, so two merges stay in flight.
     - test=phases, test=labels
   * - F7
     - The macro band is full, so macros can only swap inside a stacked
       pair, and moving u_uf_table would lengthen the statistics path.
     - minor
     - No macro moves: the grade keeps the base's places, which the macro
       freeze check compares.
     - grade own checks (macro freeze), run R08
   * - G1
     - The family table gave 392 endpoints but its rows added up to 389, and
       the column's constraints were misnamed.
     - minor
     - The table has the map streams (2) and resolver (1) rows and names the
       report, its constraints and its bound.
     - specification, Speed grade; run R08 record
   * - G2
     - The run behind the decision had no record, and its sign-off figure
       came from a timing-only run.
     - minor
     - Run R08 has a row and a record, and the figures come from its whole
       sign-off run.
     - runs, R08
   * - G3
     - The drop-in claim left out that the grade's clock insertion is 25.8
       ps shorter at SS, so a chip balanced for the base loses that from
       every clk input budget.
     - minor
     - The specification and the integration notes state the grade's own
       views and insertion, and what the chip must do.
     - make handoff (build/handoff/fast), integration notes
   * - G4
     - The interface gave clk at 1.0625 GHz only, and the integration notes
       gave the base's stream budget in ps.
     - minor
     - Both documents give the grade's figures beside the base's.
     - interface, integration notes
   * - G5
     - The specification said reg_ack comes earlier in time; it rises on the
       same reg_clk edges in both.
     - minor
     - Corrected: the same edges, with the late-synchronizer case rarer.
     - test=regport at both periods
   * - G6
     - The Resets section said reg_ack does not rise during a core reset,
       but an acknowledge on its last reg_clk edges can rise before the
       reset reaches the register-port domain, as the interface allows.
     - minor
     - The sentence now follows the interface's edge rule. The design is
       unchanged.
     - test=resets, test=regport
   * - G7
     - A comment of the grade's sign-off configuration named patched sources
       that do not exist.
     - minor
     - Corrected.
     - reading
   * - G8
     - The review table had no rows for F1 to F7.
     - minor
     - Added above.
     - reading
   * - P1
     - Each macro clock pin behind its own ICGx1: the tree hooks find no
       macro pin on the clock port's net, the tree builder leaves a one-sink
       net alone and the flow keeps clock gates out of repair, so an ICGx1
       drives 25 fF with about 235 ps of slew at TT.
     - serious
     - Each gate is an ICGx8DC, which drives the pin alone, instantiated in
       the wrapper. The tree hooks find the gates and place them
       (specification, Low-power revision).
     - make macro-clocks in run R10: at most 29 ps of slew at a macro pin
       at TT, 31.0 ps of clock slew at TT at sign-off
   * - P2
     - A gate on the register leaf clocks the macro about 80 ps late at SS:
       the labeler decision fails setup and the macro inputs lose their
       hold at FF.
     - serious
     - Each gate stands in for the leaf buffer of its nearest wrapper flop,
       one level above the leaf, and beside its macro pin.
     - make macro-clocks in run R10: every pin within -6 to +12 ps of its
       wrapper's flops, labeler decision +62.0 ps at SS, macro input hold
       +14.4 ps at FF
   * - P3
     - Synthesis makes no clock gates, so enables on the pin registers
       would become hold muxes in the streets.
     - minor
     - The pin registers stay on the free clock: with the macros gated
       the revision draws 65.7 mW, and the wrapper cells 2.8 mW.
     - power report of run R10 (make power-breakdown)
   * - P4
     - One gate for a register file's clk would drop a statistics update's
       write when no read falls on its edge, as for the last cell of a run.
     - minor
     - Two gates, rclk by the read select and wclk by the write select; the
       statistics banks use an early superset of the write enable.
     - test=phases and the other ten runs on the revision
   * - M1
     - The label rows rely on the macro holding its read output: the upper
       label word is fetched once in eight cells and taken from the wrapper
       register, which reloads from the macro in every cycle. A copy that
       scrambles a macro's output in idle cycles fails the workload run for
       either label row and for no other macro. Neither the plan nor the
       specification said so.
     - minor
     - The specification's Memories section states when each macro's read
       is taken and that the label rows rely on the hold, which the
       revision gives by clocking no unselected macro. The base relies on
       the macro models' hold.
     - test=workload and test=labels, which fail when a label row's output
       is not held
   * - K1
     - The tree hooks did the wrong thing without an error on shapes they
       did not expect: a buffer between a gate and its macro pin left that
       gate on the tree as a sink (21 of 22 gates taken off), a wrapper
       flop left on the clock port put its gate on the port, and an
       inverting leaf was accepted.
     - minor
     - The list of gates starts from the macros, and every macro clock pin
       must be driven alone by a gate on a clock port's net. The leaf and
       the net above it must be driven by buffers, and the wrapper is named
       from the macro. Each violation stops the flow.
     - hand run R11: a buffer put behind u_label_row0's gate stops the
       pre-tree hook
   * - K2
     - The 22 gates' clock inputs (5.9 fF each) were joined to nine
       balanced tree nets; with four on one net its leaves came up to 26
       ps late, the stream input registers under it drifted 20 ps from the
       mean, and a gate's clock input had 55.4 ps of slew at TT.
     - minor
     - The gates of each net get a copy of the net's driver, fed from the
       same net above, placed among them and sized so that they are
       clocked within 2.3 ps of the leaf buffer beside them; the register
       tree stays as built. Making the driver larger instead left the
       leaves up to 17 ps late.
     - runs R10 and R11 (make macro-clocks, sign-off slack and clocks)
   * - K3
     - Nothing held the macro clock pins to the 60 ps slew limit: the
       sign-off's clock slew item counts register clock pins, and the
       macro clock report failed on nothing.
     - minor
     - The report fails on a slew over 60 ps at TT at a macro pin or its
       gate's clock input, on a pin clocked more than 15 ps from its
       wrapper's mean, and on a macro input hold miss. make signoff runs
       it on the revision's routed layout.
     - hand run R11: an ICGx1 in place of u_uf_table's read gate fails it
       (182 ps of slew, 92.6 ps late, 8 hold misses)
   * - K4
     - The family report propagated the clocks only where it read a SPEF,
       so the tree stage was timed with ideal clocks (worst +40.4 ps
       against +10.2 ps propagated).
     - minor
     - The report propagates the clocks from the tree stage on. The routed
       figures, the speed grade's family table among them, are unchanged
       (392 endpoints again on the release layout at 833 ps).
     - make families
   * - E1
     - The four-state reset check fixed ``ID`` at 0x4C534C01 and compared
       it after the joint reset and after the core reset alone. On
       ``lsl_metal`` both reads give 0x4C534C02, so the revision could
       never pass its own checks, and the check never read ``CONTROL``, so
       the new reset path was not seen from unknown states at gate level.
     - serious
     - The check takes each configuration's expected ``ID`` and ``CONTROL``
       reset value (0x4C534C02 and 1 for ``lsl_metal``, the base's values
       for the others) and fails on a missing or malformed one. It reads
       both after the joint reset, writes ``CONTROL`` away from its reset
       value, reads it after a register-port reset alone (kept) and after a
       core reset alone (reset value).
     - own checks of all five configurations in make signoff; sign-off
       fault with the base's values on the revision's netlist
   * - E2
     - Power-up asserts both resets together, and the existing runs write
       ``DIM_ENABLE`` again after a core reset (``resets``) or before a
       register-port reset (``regport``). A set on the wrong reset, or on
       the frame-start copy only, passed every run.
     - moderate
     - A twelfth run walks the resets: dimmed after power-up with no
       write, undimmed after a write of 0, a core reset alone in mid-frame
       with ``CONTROL`` read as the first access (1) and dimming back with
       no write, a write of 0 and a register-port reset alone with
       ``CONTROL`` still 0. The model's reset value of ``CONTROL`` is 1 in
       the bench patch. A set on the copy fails it (and ``gaps``), a set on
       the register-port reset fails it alone.
     - test=startup on the RTL and both netlists
   * - E3
     - The border change's script destroys each touched net's wire. Signal
       nets here run on M5, so a touched net rerouted on M1 to M4 loses
       its segments from V4 up and fails the frozen layers. On the routed
       base, the router's own ECO route rerouted the reset copy whole
       (125 of 146 shapes) and changed 171 nets.
     - serious
     - The change is routed in a scratch layout where every other net and
       the kept wiring of the touched nets are held as special wiring. A
       net that loses a pin loses only that branch; a net that gains one
       keeps its shapes and gets a branch to a tap on its own M2 to M4
       wire, chosen after reading its wiring by layer. The reset comes from
       the nearest buffer copy of the reset tree. The splice fails on a
       moved kept shape or a new shape above M4.
     - sign-off frozen (V4 to M9 held, base layers kept) and the goal of
       11 rerouted nets, run R13
   * - E4
     - Only the synthesized netlists were compared with the release. A flow
       or tool change that moves one buffer would give another base, on
       which the revision passes every check while its M1 to M4 no longer
       fit the base layers already made.
     - serious
     - ``runs/base_layout_digest.txt`` holds a digest of every GDS layer
       and of every cell's place of the base. The revision's plan step
       checks the rebuilt base against it first, and make signoff runs the
       check.
     - make base-digest in make signoff; sign-off fault with one cell
       moved by 54 nm
   * - E5
     - A reset value of 1 in the frame-start copy would cost spares and a
       second reset tap for logic that no port can see.
     - minor
     - The copy keeps 0, and the specification (Resets) says why.
     - test=startup
   * - E6
     - The core reset and the old next state are never both 1, so an XOR
       is equal in logic, but an unknown old value then gives an unknown
       register in the four-state check; an inverted reset near the
       register file may be the raw pin or the register port's.
     - minor
     - The term is an OR (a spare NOR2 and INV). The plan step finds the
       reset from ``u_core_reset``'s second stage through its AND with the
       test bypass and the buffer tree, and taps a copy of that tree.
     - four-state reset check, sign-off equivalence and crossings
   * - E7
     - ASAP7 has no antenna rules, so the plan's antenna step does
       nothing, and a mask list that must show exactly seven masks fails on
       a better result.
     - minor
     - No antenna step. The mask list fails on any base layer or any layer
       from V4 up and may name fewer masks; the revision changes six (M1 is
       unchanged).
     - make metal-mask-list in make signoff and the hand-off; sign-off
       fault with a wire added on M5
   * - A1
     - The first outline, 223.02 x 119.1 um, is 26,561.7 um2, over the
       26,560 um2 goal, and its core of 116.94 um is not a whole number of
       0.27 um rows.
     - moderate
     - The core is 433 rows (116.91 um) by 4,090 sites, and the die
       223.02 x 119.07 um, 26,555 um2; 434 rows would give 26,615 um2. The
       specification (Compact derivative) derives it.
     - sign-off die goal; floorplan check, seen to fail on the base's
       outline (sign-off fault compact_floorplan_on_base_outline)
   * - A2
     - The row areas were estimated, not integrated, and the cut was taken
       as slack, while the lowest 21 um of the base's south band holds the
       pixel path and the register port.
     - moderate
     - The base's placed cell area is measured by region
       (scripts/region_density.tcl) and set beside the derivative's, with
       the density and congestion maps of both placements.
     - make compact-regions and compact-maps, run R17; global route with no
       overflow
   * - A3
     - Video pins spread beside the macro band would have no rows near
       them and reach their registers along the die's margin.
     - minor
     - The video pins stay in the south band, between 4 um above the core's
       bottom and 4 um below the band.
     - floorplan check (pin sides); sign-off port budgets
   * - A4
     - The band's depth was given without its halo.
     - minor
     - The band ends 84.14 um below the core's top and its halo 86.14 um
       below, which leaves a south band of 51.8 um in the base and 30.8 um
       on 433 rows.
     - the specification's derivation
   * - A5
     - A skew comparison with the base by the project's own script has no
       bar, beside the sign-off's port-skew check.
     - minor
     - The sign-off's port-skew check is the bar. The run record gives clock
       and port skew beside the base's 28.1 and 17.1 ps, with no bar of the
       project's own.
     - lsl_compact sign-off, run R17
   * - H1
     - The base's hand-off timing models came from the flow's database,
       while its sign-off reads the DEF, and they differed by up to 8.6 ps
       on clock insertion and clock-to-output arcs.
     - moderate
     - Every configuration's SPEF, abstract and models are made from its DEF with the
       flow's layer resistances, which a database read from a DEF lacks; the
       base's models then equal the flow database's within 0.01 ps, and the
       metal revision's lose the 8 ps that the missing resistances added.
     - make handoff, run R18
   * - H2
     - The README's target table showed the continuation words "hold" and
       "or resized" as rows of their own.
     - minor
     - Each target name fits on one line of the table's first column.
     - the README as rendered
   * - H3
     - The hand-off's models came from the router's extraction, while the
       sign-off's own extraction of the same DEF gave models up to 8 ps
       (15 ps at ``scan_in[12]``) slower, so a chip would see less delay than
       the signed-off block.
     - moderate
     - Traced: the two extractors read the same rules differently (8.9% less
       capacitance over the block in the sign-off's, 5 to 12.5% more on the
       clock trunks and ``scan_in[12]``); no set-up difference moves it.
       Every configuration's SPEF and models now come from its sign-off's
       parasitics, one corner a session.
     - make handoff, run R20 (arcs before and after); flat timing, run R21
   * - H4
     - The abstract gave ``clk`` and ``reg_clk`` no clock use.
     - minor
     - Both are marked ``USE CLOCK``, and make handoff fails on an abstract
       that does not mark them.
     - make handoff; the trial top's tree took both as clock sinks, run R21
   * - H5
     - The README said that the surviving mutant (``flatten_wmask[12]`` stuck
       at 1) was listed here, and it was not.
     - minor
     - Not killed and not proved. The locked bench cannot change, the
       mutant reaches the union-find table's write-mask pin (equivalence
       with the memories compared at their pins: exit 1, unequal), and with
       the table as logic in both designs the equivalence tool gave no
       answer twice (exit 2 after 1,029 and 1,789 s). By the Labeler
       section, bits 15 to 9 of an entry are 0 until the resolver writes
       them, so the mutant writes 0 over 0 except in label 0's entry, which
       nothing reads. That is reasoning, not a proof, and the mutant stays a
       listed survivor.
     - tests/faults/h5_flatten_wmask.patch and its equivalence job
       (tools/h5_equivalence.sh), run R21
   * - T1
     - The top sees the block as an abstract that draws its own run's power,
       so a 3% limit at the top would pass while the cells see the block's
       drop plus the top's; and the top can feed the block's M9 straps only
       at their ends.
     - serious
     - 0.5% for the top (locked) and 2.5% for the block, added by
       scripts/drop_sum.py. Fed at its 84 strap ends the base read 7.85% on
       VDD and 8.06% on VSS (runs R21, R22), so release 1.6 feeds it from
       above (V2).
     - runs R21, R22 and R23; drop sum seen to fail on edited reports
   * - T2
     - A registered skid slice keeps taking beats, and registered
       ``vo_valid`` and ``reg_ack`` stay high, after the block's reset has
       begun.
     - serious
     - The shell has its own reset synchronizer per domain (bypassed in
       test mode), and gates ``s_axis_tready``, ``m_axis_tvalid``,
       ``vo_valid`` and ``reg_ack`` with it, so they fall with the reset pin.
     - test=resets and test=regport (each reset alone in mid-traffic, pins low
       1 ps after the fall, an access in the first cycle after); the top's
       four-state reset check
   * - T3
     - One top chain would mix ``clk`` and ``reg_clk`` flops 70 to 110 ps
       apart at FF, with hold cut between them in shift.
     - serious
     - Two chains: ``scan_in[16]`` holds the 398 ``clk`` shell flops and
       ``scan_in[17]`` the 75 ``reg_clk`` ones.
     - scan shift through all 18 chains (seen to fail with the chains
       crossed); the top's shift hold, +10.4 ps at FF
   * - T4
     - The models have no shift arcs, so the top's shift mode said nothing
       about the block's test, reset and scan pins.
     - moderate
     - The flat timing script runs the top's shift constraints on both
       netlists and the block's parasitics.
     - flat timing, run R21: no negative slack at SS or FF
   * - T5
     - CI left out the top's early sign-off.
     - moderate
     - CI writes early views of the placed base, synthesizes the top against
       them and runs the top's early sign-off on that netlist, beside the
       top's short bench runs.
     - CI on a clean clone, run R22
   * - T6
     - The abstract kept a pin's own wire as an obstruction past the pin's
       inner end, and the top's routing check failed with 38 end-of-line
       keep-out markers at 19 pins.
     - moderate
     - The hand-off leaves out obstructions that touch one pin alone and
       short ones in the keep-out beyond a pin (scripts/trim_abstract.py).
       Notching the larger ones instead left slivers that shut 54 pins off.
     - the top's routing check, run R21
   * - T7
     - 484 hold buffers at the top, in the hundreds that the plan reads as a
       wrong balance.
     - minor
     - The balance is right: before repair every block input met hold by
       37.7 ps or more at FF. The buffers stand at the top's own input
       ports, whose minimum delay of 0 counts from the mean arrival of a
       311 ps tree with 5% derates. The repair after global route, which
       added 711 more for misses of 3.2 ps at most, is off.
     - run R21
   * - T8
     - ``m_axis_tlast`` and ``m_axis_tuser`` were unknown at the top's pins
       after reset until the first beat, from the slice's main register.
     - moderate
     - The slices clear the control bits of their main registers in reset.
     - the top's four-state reset check, run R21
   * - T9
     - The models are 6.0 to 8.2 ps more optimistic than flat timing on hold
       at ``scan_in[10]`` to ``[12]`` (FF; 10.0 ps at TT).
     - moderate
     - Cause traced: the top's driver takes the pin's whole capacitance
       (22.5 fF at ``scan_in[11]``) as a lumped load, while 20.7 fF of it lies
       behind a 1,039 ohm wire inside the block, so by the model the driver
       is 13.7 ps slower than flat. Of three attempts on the models (V6) the
       hand-off takes the effective load as each input's smallest
       capacitance. The models are now 8.9 to 12.1 ps pessimistic at these
       pins, and every other pin but the resets is within 3.1 ps.
     - flat timing, runs R21 and R24
   * - T10
     - The models are 169 and 128 ps more optimistic than flat on setup at
       ``rst_n`` and ``reg_rst_n`` (SS).
     - moderate
     - Cause traced: the block bounds its resets by a maximum delay that
       ignores clock latency, and the model turns that bound into a setup
       arc that counts the block's inner clock latency, which flat timing
       under the same bound leaves out. Timed at the top as recovery checks
       from the mean arrival, with only the crossing of ``rst_n`` into
       ``reg_clk`` bounded, the two views agreed within 0.5 ps,
       but the sign-off's constrained check then failed (an asynchronous
       input with its hold cut needs a maximum delay); a maximum delay that
       counts latency left 119 and 115 ps. Listed open; the chip times the
       resets flat.
     - flat timing, runs R21 and R22
   * - T13
     - The flat timing script took the first path that the timer listed
       through a pin as its worst, and the timer lists paths group by
       group, so a worse path in another group was missed: ``reg_rst_n``
       read 97.6 ps of difference where the worst path gives 128.4 ps.
     - moderate
     - The script sorts a pin's paths by slack before it takes the worst.
       Seen on the released top: the unsorted script gave ``reg_rst_n``
       +1,947.84 ps flat at SS, the sorted one +1,917.09 ps.
     - flat timing, run R22
   * - T11
     - The plan's M8 straps in the ring stopped the grid generator
       (PDN-0179) at every offset tried.
     - minor
     - The ring has M1 and M2 rails, M5, M6 and M9, with M9 carried 1 um into
       the block's straps; no M8.
     - the top's grid check, run R21
   * - T12
     - The top's power and drop checks stopped, because the locked limits
       gave the memories' power and the memories lie inside the hardened
       block, not in the top's layout.
     - moderate
     - The limits were wrong, not the sign-off (V1). The rows that blamed
       the sign-off are gone, and the top's power and drop are measured.
     - the top's sign-off, runs R21 and R23
   * - T14
     - The top of run R38 broke V4 spacing at four of the block's
       ``scan_in`` pins on its south edge: the top's via on the pin stood
       24 nm from the block's own via on the same pin, against 33 nm. The
       abstract gave obstructions on metal alone, so the router could not
       see the block's via, and the sign-off's drc reads the kit's deck in
       80 of the top's 400 windows, none of them there on its default draw.
     - serious
     - Each hand-off abstract gets obstructions on V1 to V8 from the
       block's GDS (scripts/abstract_cuts.py): every cut within 0.3 um of
       the outline as drawn, and the rest of the outline as one rectangle a
       layer. A cut that lies partly on a signal pin is given in pieces split
       along the pin's edges; given whole, such cuts (a V5 cut across a pin's
       inner end) left the router no access point at 10 pins. A deck of the
       project's own (rules/cut_spacing.drc, under the sign-off's own decks,
       and scripts/cut_spacing.sh) measures every pair of cuts on V2 to V9
       over the whole die by its true distance. The top laid out again on
       the new abstract has none under the limit.
     - the top's cut spacing deck: 4 pairs on V4 in run R38's top, none in
       run R39's; fault ``top_via_beside_block_via``; run R39
   * - V1
     - The top's locked limits gave the memories' power (``macro_mw``) at a
       level whose layout does not hold them, so the sign-off stopped
       (``power.macro_mw: fakeram_256x128 must be a macro of the layout``) and
       the top's power and drop were never measured. Two pending rows and T12
       blamed the sign-off.
     - serious
     - The locked limits lost the table. The block counts with its own
       run's 126.9 mW, memories included, and the top measures 127.9 mW with
       its shell. The figure rests on the block's typical-only memory views
       and is an estimate.
     - the top's sign-off, power and ir, run R23
   * - V2
     - Fed along its Pad straps as pins, the top's share would measure the V9
       cuts alone and could not fail; fed only at the top's edges, Pad would
       add about 2.7% that the sum would miss.
     - serious
     - Bumps feed the Pad straps at points, as the sign-off's power sources,
       at a pitch that the specification derives (Feed from above). A run at
       twice the pitch must read more drop. The block's own share is measured
       with a feed point at each V9 array over its straps, 1.08 um apart.
     - the top's sign-off; the runs at twice the pitch; the block fed from
       the top; drop sum; run R23
   * - V3
     - Pad straps in line with the M9 pairs stand 1.0 um apart against Pad's
       2.0 um, and neither the kit's deck nor the router's check reads Pad.
     - serious
     - Each Pad strap is moved 0.55 um away from its pair partner (2.1 um
       within a pair, 1.05 um of overlap with its M9 strap, 29.6% density).
       A rule file of the project's own (rules/pad.drc, under the sign-off's
       own decks) checks Pad width, spacing and density.
     - the top's drc; fault ``pad_strap_too_close`` (a strap moved 0.2 um
       toward its partner: ``PAD.S.1``); run R23
   * - V4
     - The flow's layer map has no Pad.
     - moderate
     - Worse than expected: with the platform's map the first layout streamed
       the Pad straps and the Pad halves of the vias onto M3 (30/0) and the
       supply pins and labels onto 30/2. The top streams with a map of its
       own, Pad at 96/0, pins at 96/251 and labels at 96/2; every other layer
       came out as before.
     - the GDS held to the database (drc and lvs), run R23
   * - V5
     - The technology LEF's V9 vias break the deck's exact-width rule, and
       the deck's draw of windows may miss V9 over the block.
     - moderate
     - A via of the project's own, ``V9_PAD_10x10``: 100 cuts of 40 nm at
       57 nm spacing, 20 nm of M9 and Pad all round, one every 1.08 um. The
       record lists the windows that the deck drew.
     - the top's drc, run R23
   * - V6
     - The ``scan_in[10..12]`` hold difference was to be listed without
       attempts on the models.
     - moderate
     - Three attempts on the models, with the layout frozen: the top's
       slews and driver in the models' constraints (ignored by the writer),
       OpenROAD's own model writer (worse, up to +17.4 ps), and each input's
       smallest capacitance set to the effective load that
       ``BUFx4_ASAP7_75t_R`` sees through the pin's own wire. The hand-off
       takes the third: the models are now 8.9 to 12.1 ps pessimistic at
       these pins, and every pin but the resets is within 3.1 ps.
     - flat timing, run R24
   * - V7
     - The sign-off draws a hardened block's current at the middle of each
       of its supply pin shapes, so at the top each 140 um strap's 8.6 mA is
       one point load. At the planned 40 um bump pitch the top read 0.96%
       on VDD and 1.27% on VSS at that point. Given in pieces, the pins are
       all tied through the instance's one node, and the block read almost
       no drop at any pitch.
     - serious
     - The abstract keeps one shape per strap. The pitch is derived so that
       even that point load, midway between two bumps, stays within the
       top's 0.5%: 12.96 um. Both levels are also analysed in one run, the
       base's layout with the top's Pad and V9 over it fed at the bumps,
       where the cells load the straps where they stand.
     - the top's sign-off; both levels in one analysis; run R23
   * - V8
     - The plan's even load along the straps: the memories load them
       unevenly, and at 40 um both levels in one analysis read 3.04% on VSS
       at the union-find table, where the block alone reads 2.49%.
     - moderate
     - Covered by the pitch that V7 sets; both levels in one analysis read
       within 3% at it.
     - both levels in one analysis, run R23
   * - V9
     - The shell's surviving mutant was to be handled as H5 was, which ended
       without a proof. It is ``u_in_slice``'s ``main_valid`` losing its
       reset (the sign-off's mutant list: the core reset stuck inactive in
       that register's logic), so a beat held in the input slice at a core
       reset is offered to the block afterwards. No pin of the top shows it,
       since the block skips a beat without ``tuser`` before its first frame
       start, the bench may not read inside the design, and the sign-off's
       proof cuts the block out.
     - minor
     - The shell's RTL states the rule of the specification's Resets section
       as a concurrent assertion at the block's port,
       ``slice_empty_after_reset``, which every bench run checks; the
       ``test=resets`` case, whose resets fall while beats are in flight,
       stops there on the mutant. The sign-off's mutant runs simulate a copy
       of the RTL written back by Yosys, which holds no assertion, so the
       mutant still survives there (29 of 30, within the bar) and stays
       listed. The project's own check applies the mutant to a copy and sees
       the case fail at the assertion; without the assertion it passes.
     - ``make slice-mutant`` (``tests/faults/slice_main_valid_lost_reset.patch``),
       the top's mutant check, run R27
   * - W1
     - The plan widened the window to 7 by 7, while the requirements vary
       only its height: every pixel near a logo's edge would be dimmed
       otherwise than the specification and the model define it, and S5
       would take two more column stages.
     - serious
     - Rows ``p-3`` to ``p+3`` by columns ``c-2`` to ``c+2``, ``S`` at most
       525, ``A = (S*469) >> 14``, which equals ``S/35`` rounded down for
       every ``S`` up to 525. The five-column pipeline stays
       (specification, Seven-row derivative).
     - the derivative's bench against the model at 7 rows, run R28
   * - W2
     - A look-ahead row costs ``C`` cycles of vertical blanking, not
       ``C/4``, since records are looked up one a cycle. With the bound
       grown by ``C/4`` a 3840 x 2160 frame at the bound finishes row 3
       about 1,000 cycles into line 0, and pixel row 0 loses it with
       ``SHORT_VBLANK`` clear. The bench's 64-pixel frames hide it.
     - serious
     - ``VBLANK >= 5*C + 9*N + 13*K + 9*ceil(N/4) + 400``, 22,416 cycles at
       full width with 512 labels, checked by the model at full width and
       given to the chip's DMA in the integration notes.
     - ``test=vblank`` (3840 x 32 frames, the last after exactly the bound,
       dimmed as the model) and the model's bound check, run R28
   * - W3
     - Changing released files in place shifts hunks of the low-power patch
       and of both bench patches, so the border change, ``lsl_metal`` and
       ``lsl_lp`` would stop in ``make signoff``.
     - serious
     - Every released file stays byte for byte. The derivative's RTL, model
       and bench changes are patches applied to copies in ``build/f7``,
       with no offset or fuzz allowed.
     - the release run R31 (released netlists and the base's digests
       unchanged)
   * - W4
     - An early look-ahead case and a vertical blanking case on top of the
       base's eleven runs make thirteen, over the twelve that a
       configuration may have.
     - moderate
     - The early look-ahead joins ``test=streams`` (six 64-pixel frames
       after a core reset) and the bound joins ``test=vblank``, so the
       derivative keeps eleven runs.
     - the derivative's eleven bench runs within 40 s, run R28
   * - W5
     - The integration notes gave the chip a bump pitch of about 13 um,
       which is the hierarchical sign-off's point load at the middle of
       each strap, not what the block needs.
     - minor
     - The notes give both: 12.96 um for the point load, and the analysis
       of both levels together by pitch (2.67% on VSS at 21.6 um, 2.77% at
       16.2 um, 3.00% at 25.92 um, 3.04% at 40 um), which does not fall
       steadily with the pitch because the memories load the straps
       unevenly. The chip must analyse both levels with its own bump map.
     - the integration notes (Supply); no run, the figures of run R23
   * - X1
     - After a width change, rows of the old map taken before the change
       is seen keep their levels, so the released RTL dimmed later lines
       of that frame with the old map's levels while the model dims none.
       Seen on the base with the streams case extended by 128 x 32 frames
       with a logo at the top followed by 64 x 32 frames (frame 25, lines
       0 to 11 dimmed where the model dims none), and on the derivative
       in the released resets case (frame 9).
     - moderate
     - Traced (run R32). The width is seen only at the end of line 0,
       when ``frame_same_size`` falls. The look-ahead has then written
       rows 0 to 2 of the old map before ``vi_fs`` and started row 3, and
       clearing map-valid zeroes only the levels that follow. The slots
       stay complete, so the feather took old levels into pixel rows 0 to
       5. A window row's ``have`` is now set only while
       ``frame_same_size`` is high (one AND term on each flag, no flop),
       in the released RTL and so in every revision, and nothing is
       dimmed from line 1. Line 0 keeps rows 0 to 2 (``lsl_f7``: rows 0
       to 3, with no slot clear of its own), which the specification
       states exactly (Errors) and the model gives.
     - ``test=recovery`` group ``old_levels`` (33 errors on the released
       RTL), run R35; the width change probes of run R32
   * - X2
     - After a width change to 64 pixels without a core reset, from the
       third frame on, the cell diagonally above and left of a logo (row
       0, cell 2 in the probe) keeps count 1 where the model counts up,
       and later frames are left undimmed where the model dims them.
       After a core reset the same frames pass. Full-width frames after a
       width change from 64 pixels also showed differences in map row 0.
       Seen in both the base and the derivative, and after a shorter
       frame of the same width (1024 x 216 to 1024 x 72: the third new
       frame underruns and no later frame has a valid map).
     - serious
     - Traced (run R32). While the map was not valid, the map reader
       still looked up every record and took completion records at the
       pace of the new frame's cells, counted against the old width, and
       the rest of a look-ahead pass whose frame had ended waited for the
       next frame. The stream stayed late, the third frame's first
       completing cell found no record, and that input underrun cleared
       map-valid and restarted the counts, which is the count of 1. Where
       the height shrinks too, the held rows lie beyond every later frame
       and the stream stops. Records that no frame can use are now
       discarded a beat a cycle while the map is not valid, and the rest
       of a look-ahead pass once its frame is over, in every revision
       (specification, Map streams). A beat a cycle stays the limit, and
       the specification states when the map is used again (Errors, Z2
       and Q3).
     - ``test=recovery`` groups ``wider_map``, ``narrower_map`` and
       ``shorter`` (35, 68 and 185 errors on the released RTL), run R35;
       the probes of run R32, with run R28's X2 and X3
   * - X4
     - At 256 pixels with 8 to 10 cycles of horizontal blanking, inside
       the specification's bound ``max(8, 4*N + 68 - C)``, 22 pixel lines
       of each frame differ from the model on the derivative and 24 on
       the released base, and 11 or 12 cycles pass. Display statements
       show window row ``p+3`` with its second read still in flight at
       line starts, so row ``p+3`` seems to complete late at that width.
       At 3840 pixels 8 and 10 cycles fail too (8 lines a frame).
     - moderate
     - Traced (run R32). Line ``2p`` needs look-ahead row ``p+2``, whose
       lookups start only when row ``p-2``'s completion records have
       passed the remap port and lose eight cycles to those of row
       ``p-1``. Its last word is then written ``2*HBLANK - 15`` cycles
       before the line, and the feather's fetch needs 7, so every width
       from 64 to 3840 pixels needs 11 cycles (10 fails). The feather and
       fill can save at most three cycles, and meeting 8 needs a new
       schedule of the remap port. The specification's bound is
       ``max(11, 4*N + 68 - C)`` for every revision, the model checks it,
       and the integration notes give it to the chip.
     - ``test=recovery`` groups ``bound_64``, ``bound_256`` and
       ``bound_3840`` (frames at exactly the bound with the ``phases``
       link chain), run R35; ``old_bound`` (release 1.0's figure, failing
       on the border change's RTL and on ``lsl_fix``'s,
       ``make fix-groups`` at commit 5bdcbc0), run R33; ``probe_h8`` and
       the bound probes of run R32
   * - Y1
     - The shipping block differs from its model inside the specification
       after width changes and at the minimum horizontal blanking (X1, X2,
       X4), and no bench case reaches it. A television changes its picture
       size at every input or mode switch without a reset, and small
       pictures come with short blanking.
     - serious
     - Each fault traced to its cause in run R32 and fixed there or in
       the specification (X1, X2, X4). The fixes are in the released RTL,
       so every revision carries them, and line 0 after a width change is
       stated exactly. ``lsl_fix`` is the border change with the
       metal-only revision's start-up, a late change on the border
       change's routed database, and is the revision that ships.
     - ``test=recovery`` in every configuration's bench but
       ``lsl_metal``'s (seen to fail on the released RTL), run R35; the
       release run R36
   * - Y2
     - ``lsl_f7`` closes at +26.3 ps against the base's +45.8 ps on the same
       floorplan, and its record named only the worst placed path with
       ideal clocks, so it could not be told whether the divider, the
       landing words or a path of the base lost the 19.5 ps.
     - minor
     - The R29 record names the worst setup paths. In both designs it is
       the statistics banks' read-to-write path between macros:
       ``u_stats3`` to ``u_stats0`` at +26.3 ps in ``lsl_f7``, ``u_stats1``
       to ``u_stats0`` at +45.8 ps in the base. The data path is within
       2.3 ps of the base's, and the loss is in the clock tree, with the
       launch latency 11.2 ps later, the capture 5.0 ps later and 11.0 ps less
       common-path pessimism removal, since in ``lsl_f7`` launch and capture
       share only the root buffer. Neither the divider nor the landing
       words are on it.
     - the R29 record; no new run
   * - Y3
     - The Blanking paragraph gave about 15,000 cycles at full size with a
       full label table, where its own formula gives 20,496.
     - minor
     - The paragraph gives 20,496 cycles for 512 labels and 512 roots. The
       conclusion holds, since 45 blank lines give about 99,000 cycles.
     - none, arithmetic
   * - Y4
     - ``lsl_f7`` reads the base's ``ID``, so software cannot tell the two
       apart.
     - minor
     - Not changed, because the derivative's bench may change only the
       look-ahead lead and checks that value. Listed in the README's Open
       list and in the interface document's table of revisions. A later
       change to the derivative gives it an ``ID`` of its own.
     - none
   * - Y5
     - The border change's ECO script builds its spare pool from every
       instance named ``spare_*``, while twelve spare gates of its database
       already carry border logic under their spare names. Rebuilding the
       register read data cone for the new ``ID`` could rewire one of them,
       and a border net would lose its driver. The cone copy also skipped
       nets driven by spare cells, so border logic on spares would be copied
       again.
     - serious
     - ``lsl_fix`` has a spare list of its own (``make fix-spares``),
       which gives every spare of the border change's database as used or
       free before the run. Its cone copy treats border logic on spares
       as logic of the start, reusing those nets, and takes only free
       spares for new gates. The border change's scripts and result are
       unchanged. The free and used spares are in the specification's ECO
       table.
     - the spare list and the ECO record, runs R33 and R36; the
       equivalence job of ``lsl_fix``'s final netlist and its fault run
   * - Y6
     - Every ``sizes`` group was to fail on the border change, which cannot
       hold for a fault settled by a corrected bound. The border change
       shares the blanking schedule, so frames at 11 cycles pass on both
       and at 8 to 10 fail on both, and the 64-pixel bound already passes in
       the base's ``phases`` run.
     - serious
     - The fault groups, now in ``test=recovery``, were each seen to fail
       on the released RTL or before their fix, and the bound groups at
       64, 256 and 3840 pixels with the ``phases`` link chain pass. Since
       the fixes are in the released RTL, the border change runs the same
       groups. The old figure is shown by its own group, ``old_bound``,
       failing on both RTLs of commit 5bdcbc0.
     - ``test=recovery``, run R35; ``make fix-groups`` at commit 5bdcbc0,
       run R33
   * - Y7
     - ``lsl_fix`` on the border change would reset ``DIM_ENABLE`` to 0 with
       an ``ID`` later than ``lsl_metal``'s 0x4C534C02, so a driver that
       takes that ``ID`` and later as dimming on from reset would leave a
       logo undimmed after power-up. The metal patch cannot be stacked on
       the border change's, because their hunks in the register file
       overlap.
     - moderate
     - ``lsl_fix``'s own RTL patch sets ``DIM_ENABLE`` from a core reset,
       with ``ID`` 0x4C534C03. The interface document gives ``ID`` and the
       reset of ``DIM_ENABLE`` for every revision, and the integration notes
       and README say the same.
     - the start-up group, first in ``lsl_fix``'s ``test=recovery``,
       which fails on the border change's RTL (``ID`` 4C534C01,
       ``CONTROL`` 0, and frames 11 and 25 undimmed), runs R33 and R36
   * - Y8
     - Rows 0 to 2 of a frame are looked up before ``vi_fs`` with the copy
       of ``BORDER_KEEP`` taken at the frame start before. If the firmware
       writes ``CONTROL`` during a full-width frame and the next frame is
       256 pixels wide, line 0 of that frame dims an edge object or not
       according to the resolver's length and the map's arrival. Seen in a
       probe, with ``CONTROL`` written as 3 between the last 256-pixel frame
       and the first 64-pixel one, ``lsl_fix`` differs from the model on
       that frame's line 0 alone.
     - minor
     - The specification names the exception (Errors), and the interface
       document lists it where requests meet. The case writer leaves the
       pixels of such a frame uncompared, which in ``lsl_fix``'s
       ``test=recovery`` is the first frame after the start-up group.
     - ``test=recovery``; the probe ``w256_64_keep``, run R33
   * - Y9
     - "A survivor gets a better test" cannot hold for a mutant that no
       input inside the specification reaches, such as H5 (``flatten_wmask[12]``
       stuck at 1) or the derivative's survivor of the blanking fetch.
     - minor
     - Each survivor of ``lsl_fix``'s mutant runs gets a better test or,
       where no input inside the specification reaches it, a written
       reason here. In run R33 29 of 30 mutants and 20 of 20 control
       mutants were caught, and the one survivor was H5, whose reason
       stands.
     - the mutant runs of ``lsl_fix``, runs R33 and R36
   * - Z1
     - The vertical blanking bound's ``C``, ``N`` and ``K`` are those of the
       frame that has just ended, whose map is looked ahead, but the case
       writer took a frame's default blanking from its own width. Before
       the first 64-pixel frame after 3840-pixel frames that blanking
       leaves rows 1 and 2 unfinished at line 0, and line 0 is left
       undimmed where the model dims it.
     - minor
     - The specification says whose ``C``, ``N`` and ``K`` the bound takes
       (Blanking), and the integration notes tell the chip. The case
       writer's default is unchanged, so ``old_levels`` gives the first
       narrower frame the old width's blanking itself.
     - ``test=recovery`` group ``old_levels``; the probes
       ``w3840_64_short`` and ``w3840_64``, runs R32 and R33
   * - Z2
     - After a change from 3840 to 64 or 256 pixels at 32 lines, with or
       without a core reset, the old map (15,360 beats) outlasts the two
       64-pixel frames of the bench (11,280 cycles), since the block
       takes at most a beat a cycle. The third frame finds its completion
       records missing and is left undimmed, and the bench's source,
       which sends every map in turn, stays a frame behind. No later
       frame was dimmed in 14 frames on ``lsl_fix`` of release 1.8.
     - moderate
     - A beat a cycle stays the limit, so no block can use the map in the
       third frame there. The block now discards one pass for each frame
       that ended without its own, so a late source catches up (Q3), and
       the specification states exactly from which frame the map is used
       again (Errors: from the seventh new frame at 64 pixels and the
       fifth at 256 with the bench's timing). The integration notes give
       it to the chip's DMA.
     - ``test=recovery`` groups ``stale_64`` and ``stale_256`` (518
       errors on the released RTL), run R35; the probes ``w3840_64``,
       ``w3840_256`` (with and without a core reset) and ``long3840_64``,
       run R33
   * - Z3
     - Height changes without a core reset, found by run R32's probes with
       logos. A taller frame lost the map in the middle of its last row,
       because the size change of its first extra line cleared map-valid
       while that row was still completing (256 pixels, 16 to 32 lines:
       ``map: frame 3 row 7 cell 115: label 2 count 1, expected label 2
       count 3``). After a shorter frame the model dimmed nothing below its
       last row and gave ``STATE`` 2 and a new ``FRAME_SIZE`` in the
       blanking after it, where the block, which sees a short frame only at
       the next ``vi_fs``, dims lines 12 to 15 with old map rows and reads
       ``STATE`` 3.
     - moderate
     - The taller frame is fixed in the map reader of the released RTL,
       so in every revision: a flop ``last_row_pending`` holds the map
       through the last row's completion. The shorter frame is the
       model's and the specification's fault: the model takes the old
       height until the next frame start, and Frame geometry states it.
     - ``test=recovery`` groups ``taller_map`` and ``height_change`` (2
       and 1 errors on the released RTL), run R35; runs R32 and R33
   * - Q1
     - After a core reset, five beats taken in frame 0's first cycles
       with (``tuser``, ``tdest``, ``tlast``) = (1,0,0), (0,0,1),
       (0,0,1), (1,0,1), (1,1,0). The fourth restarts the order check as
       a one-beat LA0 and waits in the look-ahead FIFO, where it takes
       frame 1's permit. Frame 0's pass then belongs to frame 2, and
       every later frame uses the map of the frame before last with
       ``MAP_VALID`` set and no error bit (row 2 beat 5 counts 2/2/1/1
       where frame 1's map gives 2/2/2/1). The order check dropped the
       broken stream but not a row 0 already waiting for a permit.
     - serious
     - A row 0 that waits for a permit is discarded with its pass by an
       order error, and whatever the first frame's stream leaves waiting
       is discarded at the second frame start, so neither takes a permit
       (specification, Map streams).
     - ``test=recovery`` groups ``startup`` and ``startup_broken`` (204
       errors before the fix), run R35
   * - Q2
     - In ``lsl_fix`` of release 1.8, the last completion row of a pass
       without a valid map was held until the map turned valid, because
       its records were dropped only once the video had passed their row.
       With 3840 x 16 frames at exactly the blanking bounds after a core
       reset, frame 1 takes frame 0's pass, whose last row is taken about
       3,830 cycles after frame 1's last line, and lines 0 and 1 of frame
       2 come out one attenuation step too light. An order error in that
       row, with 80 to 160 x 12 to 20 frames, was held against the next
       frame: ``STATUS`` read 0x02, ``MAP_VALID`` 0, and frame 6 went
       undimmed with its counts from 0.
     - moderate
     - Completion records of a pass without a valid map are also
       discarded once the frame has ended, so the last row's records go a
       beat a cycle as it completes (specification, Map streams), in
       every revision.
     - ``test=recovery`` groups ``last_row`` and ``order_hold`` (2 and 43
       errors before the fix), run R35
   * - Q3
     - A late source shifted its passes, and older maps were used as
       valid. After three 768 x 134 frames, 768 x 18 frames (or 256 x 38,
       then 112 x 10) with blanking an eighth above the bounds and a
       source that sends every map in turn: the third new frame
       underruns, and from the fifth each frame takes the map of the
       frame before last with ``MAP_VALID`` set and no error bit (8 of 10
       frames, all 10 at 112 x 10). After 3840 x 32 frames with logos, 64
       and 256 x 32 frames use older maps as their own. A pass whose row
       0 came after a frame's resolver run took the next frame's permit
       whatever map the source was sending.
     - serious
     - Each frame that ends with its permit unused is counted, and as
       many late passes are discarded a beat a cycle, so a late source
       catches up instead of shifting its passes. No older map is used
       with ``MAP_VALID`` set, and the specification gives the frame from
       which the map is used again after a size change (Map streams,
       Errors).
     - ``test=recovery`` groups ``late_768``, ``late_112`` (188 errors on
       the released RTL), ``stale_64`` and ``stale_256`` (518), run R35
   * - Q4
     - 80 x 12 frames with ample blanking, then one vertical blanking of
       48 to 53 cycles: that frame's map output has 58 of 60 beats
       without ``OUT_DROP``, ``MAP_VALID`` stays set, and the next frame
       uses whatever the map buffer held for its last records (256 x 16:
       138 to 141 cycles, 255 of 256 beats). The map was marked whole at
       the end of the completion in the edge unit, while the last cells
       were still in the labeler's pipeline, which the frame start
       empties.
     - moderate
     - The last row's completion ends when its last cell is in the
       labeler's last stage, so a frame start that cuts any record off
       clears map-valid. The specification derives ``VBLANK >= C + 13``
       for the whole map (Blanking).
     - ``test=recovery`` group ``completion_cut`` (blanking from
       ``C + 4`` to ``C + 18`` at 80 and 256 pixels, 36 errors before the
       fix, and failing with the end moved a stage either way), run R35
   * - Q5
     - Four 160 x 22 frames with logos, then two 208-pixel frames: the
       second 208-pixel frame has ``MAP_VALID`` 0, yet lines 0 to 9 are
       dimmed at cell columns 94 to 103 with ``A`` up to 4. Rows 0 to 2
       looked up in the blanking after the first wider frame ended at the
       old width, the last word of a row that ends inside a word was
       never written, and the feather read what an earlier wider frame or
       power-up had left there.
     - moderate
     - The gain fill ends a row written in the vertical blanking at the
       last column of the line just read, which is the width of the frame
       whose map holds the row (specification, Gain unit).
     - ``test=recovery`` group ``stale_word`` (21 errors on the released
       RTL), run R35
   * - Q6
     - A core reset while a 1024 x 72 map still arrives, then 256 x 16
       frames: the second frame's unused permit was not counted, so the
       first frame's map, arriving in the second frame's blanking, was
       taken as the second frame's, and the third frame used a map one
       frame old
       (``map: frame 4 row 0 cell 115: label 2 count 1, expected label 2 count 2``).
     - moderate
     - After a core reset the second frame's unused permit is counted
       also when no row 0 took the reset's permit by its start, so a map
       that arrives only after the second frame has ended is discarded,
       and the third frame uses the second frame's map once the stream
       has caught up (specification, Map streams).
     - ``test=recovery`` group ``reset_stream`` (42 errors before the
       fix), run R35
   * - Q7
     - Static drop judged at SS, 0.63 V, 100 C, as the targets are: a
       trial layout of the mended base with M9 straps every 10.8 um reads
       3.06% on VSS at the register file columns in the macro band (19.3
       mV at the union-find table), where the current runs along M6 to
       the nearest M9 strap and up its stacked vias.
     - moderate
     - M9 straps every 5.4 um instead of 10.8 um halve that distance and
       double the stacks, and signals do not use M9: 2.18% at worst (VDD)
       in the trial. The specification's grid table gives the pitch.
     - the trial layout's ``ir`` check, run R35; the release run R36
   * - Q8
     - In test mode ``clk`` and ``reg_clk`` are the same in-phase 10 ns
       clock, but the shift constraints cut hold between them as in
       function mode. The ``reg_clk`` tree reaches its flops
       about 110 ps before the ``clk`` tree at FF, so a capture that
       pulses both races on the register-port crossing: 21 flops from
       ``u_reg_port.core_*`` into ``u_regs.access_*`` and
       ``u_regs.u_request_sync.stage1`` miss hold by up to 94.6 ps in the
       release 1.9 base, and no mode times it. The cut also hides about
       16 ps of hold from ``scan_en`` into the ``reg_clk`` flops' ``SE``.
     - moderate
     - None in the layout, which does not repair it. It is a listed miss:
       capture must pulse one clock at a time, a pattern that pulses both
       masks those 21 flops (integration notes, Scan), and the
       constraint's comment and the specification (Clocks and test) give
       the true reason.
     - hold timed with the cut removed on the FF parasitics of the trial
       layout (-76.7 ps, 21 endpoints, run R35) and of the release 1.9
       base (-94.6 ps, 21 endpoints, run R36); listed in the README's Open
       list
   * - Q9
     - As Q6 with 1024 x 70 frames before the reset (``lsl_f7`` also with
       1024 x 72): the first frame's map arrived within the second frame
       and took its permit, the map turned valid at that frame's
       completion, and the pass's later look-ahead rows were then looked
       up and held in the blanking until the next frame start, so the
       third frame's own map came late and the frame went undimmed
       (``pixels: frame 4 line 0 ... equal to the input``).
     - moderate
     - The rest of a look-ahead pass is discarded from the end of its
       frame, not from the next frame start (specification, Map streams).
     - ``test=recovery`` groups ``reset_stream_ended`` (38 errors before
       the fix) and ``reset_stream`` on ``lsl_f7`` (38), run R35
   * - Q10
     - The trial top's ring keeps its M9 straps every 10.8 um (Pad straps
       need 2.0 um of spacing), so it feeds every other pair of the
       block's straps: at SS the block fed from the top drops 2.56% on VSS
       against its 2.5% share, and the sum with the top's 0.47% is 3.04%.
     - moderate
     - None yet. Both levels in one analysis read 2.71%, within 3%. The
       sum is a listed miss in ``tb/pending``.
     - the drop sum of run R36
   * - Q11
     - After a core reset, 192 x 26 frames with a source that sends each
       map once it is whole: the pass made from the fourth frame's map
       begins with a beat without ``tuser`` while the map is valid.
       ``IN_ORDER`` and the fifth frame without a map are as specified,
       but the fifth frame was counted as one that left the source
       behind, so the pass made from its map was discarded, the sixth
       frame got no records (old count 0 from row 0 on, ``IN_UNDERRUN``)
       and the seventh had no valid map. A first beat with tdest 1 did
       the same.
     - moderate
     - A beat rejected where a pass begins takes that pass's row 0, and
       the next unused permit is excused for it (specification, Map
       streams).
     - ``test=recovery`` group ``head_lost`` (faults from
       ``tb/lsl_stream_faults.sv``), run R37
   * - Q12
     - Three 3840 x 16 frames, then 96 x 24 frames with blanking an eighth
       above the bounds and a source that sends every map in turn: the
       old map's last completion rows arrived after the second new
       frame's completion had set map-valid, and the order check, which
       counted every pass's rows against the height of the frame before
       the one in progress, set ``IN_ORDER`` on a map that kept its own
       order. ``lsl_f7`` did the same after 3840 x 32 frames followed by
       128 x 16, on a look-ahead row beyond the new height.
     - moderate
     - Each pass is held to the height of the frame whose map it is
       (specification, Map streams).
     - ``test=recovery`` group ``old_shorter`` (``lsl_f7``:
       ``old_taller``) with ``STATUS`` read after every new frame, run
       R37
   * - Q13
     - After a core reset, three 3840 x 16 frames and then 128 x 16
       frames with every blanking close to its bound, and a source that
       sends every map in turn but the last 3840 x 16 map 11,000 cycles
       late: the old map's first beat came in the second new frame's
       vertical blanking, owed, and its discard at a beat a cycle outlasted
       the third new frame. That frame lacked its pass because the source
       was still behind, but a pass discarded in the blanking excused it,
       so the count was one short and from the seventh new frame on every
       frame took the map of the frame before last with ``MAP_VALID`` set.
     - high
     - Every frame that ends without its pass while the source is behind
       is counted; only an order error that takes a row 0 excuses the next
       unused permit (specification, Map streams).
     - ``test=recovery`` group ``late_first`` (fails with this mend alone
       left out: new frames 9 and 10 dimmed from the map of the frame
       before last), run R38
   * - Q14
     - After a core reset, one 3840 x 32 frame and then 128 x 16 frames,
       the first frame's map offered 2,000 cycles after the second frame
       starts: the first frame was left out of the frames that wait for
       their maps, so its map claimed the second frame, was held to that
       frame's 8 rows from the third frame start, and its look-ahead row 8
       set ``IN_ORDER`` on a map that kept its own order.
     - moderate
     - The first frame after a core reset counts as any other, so its
       late map is held to its own height (specification, Map streams).
     - ``test=recovery`` group ``late_first`` (fails with this mend alone
       left out: ``STATUS`` reads ``IN_ORDER`` before it is cleared), run
       R38
   * - Q15
     - After a core reset, one 3840 x 32 frame whose own stream carries a
       whole map in that frame's order from 100 cycles after its start,
       then 128 x 16 frames, the first frame's map offered 2,000 cycles
       after the second frame starts: the pass in the first frame's stream
       claimed the first frame, so the first frame did not wait for its
       map, and the first frame's own map was held to the second frame's
       8 rows and set ``IN_ORDER`` at its look-ahead row 8. The row 0 of
       that pass also took the reset's permit, so frames that ended
       without their passes were counted only from the third frame and
       the stream stayed a map behind.
     - moderate
     - A pass that begins before the first frame's last line has ended is
       of that frame's stream, not its map: a line end of that frame takes
       back its claim, and frames that end without their passes are then
       counted from the second frame (specification, Map streams).
     - ``test=recovery`` group ``late_first``, whose first frame's stream
       now carries such a map (fails on the release 1.11 RTL, and with the
       order check's part alone: frames dimmed from other maps), run R40
