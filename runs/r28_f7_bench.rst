R28: the seven-row derivative's bench, coverage and mutants
============================================================

Run R28 took the derivative ``lsl_f7`` through the sign-off's function
checks, showed the new vertical blanking bound failing once on the base's
bound, and repeated the probes on size changes and on the look-ahead lead.
It ran on commit 080571b with no change to the patches, with ``signoff``
1.6d on four of the machine's cores, while the derivative's layout ran
beside it. The first sign-off run failed on the configuration. Commit
bfd42e7 fixed that, and the derivative's full sign-off run on that commit
gave its coverage and mutant figures (below).

Sign-off checks
---------------

The derivative's function checks were run as::

    signoff run signoff/lsl_f7.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-f7-bench

They took 61 s and ended in ``SIGNOFF FAIL``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    ERROR coverage     1 of 2 items passed, 40 s
    FAIL  bench        7 of 15 items passed, 41 s
            fail run/test=workload,cases=cases: BENCH FAIL, after: [94039000] ERROR pixels: frame 4 line 0 hash 9a9f5d4ee10c0020, expected d4cbdaabd89c0000 (not the input either)
            fail run/test=vblank,cases=cases: BENCH FAIL, after: [21243000] ERROR frame 3 without SHORT_VBLANK: 26 of 32 lines differ from the model
    ERROR mutants      0 of 1 items passed, 59 s
            error run: with no mutant on, run test=workload,cases=cases of lsl_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, ...

Eight of the eleven runs fail (``workload``, ``wide``, ``logos``,
``vblank``, ``resets``, ``regport``, ``streams`` and ``phases``), each at
one of its first dimmed frames. The cause is in the configuration, not in the
design. The locked bench reads its case files from ``tests/cases/NAME``
below the folder it runs in and reads no ``+cases`` argument. The
sign-off runs every bench from the project's root, so the derivative's
RTL was compared with the base's cases, which the five-row model wrote.
``make f7-bench`` runs in ``build/f7/src`` and reads the derivative's own
cases, which is why it passes. The border change's bench patch adds the
``+cases`` argument, and ``designs/lsl_f7.json`` gives it as the border
change does, but ``f7/bench.patch`` holds only the four-row lead. The
three runs that pass (``labels``, ``gaps`` and ``persist``) have the same
expected pixels and map in both sets of cases.

Coverage and mutants stopped at their first run with no mutant on, so
that run gave no coverage or mutant figure for the derivative.

The sign-off's own bench build was then run from the project's root with
the test name pointing into the derivative's cases
(``+test=../../build/f7/src/tests/cases/NAME``), one run at a time:

========== ================================ ==================================
run        sign-off bench, base cases       same build, derivative's cases
========== ================================ ==================================
workload   FAIL, frame 4 line 0             PASS, 1.4 s
wide       FAIL, frame 4 line 2             PASS, 1.8 s
labels     PASS                             PASS, 3.1 s
gaps       PASS                             PASS, 0.5 s
logos      FAIL, frame 5 line 0             PASS, 0.6 s
vblank     FAIL, frame 3                    PASS, 2.6 s
resets     FAIL, frame 3 line 2             PASS, 1.0 s
persist    PASS                             PASS, 2.8 s
regport    FAIL, frame 3 line 0             PASS, 0.5 s
streams    FAIL, frame 4 line 0             PASS, 0.8 s
phases     FAIL, frame 4 line 0             PASS, 0.5 s
========== ================================ ==================================

So the runs pass once each reads the derivative's cases. Two
ways are open: the test names of ``designs/lsl_f7.json`` as paths into
``build/f7/src/tests/cases``, as above, or the border change's
``+cases`` hunk in ``f7/bench.patch``, which goes beyond the four-row lead
that the plan allows the derivative's bench. How the sign-off names runs
whose test name holds a path had not been tried at that point. The
base's figures (99.2% of lines, 98.0% of branches, 29 of 30 mutants with
``flatten_wmask[12]`` as the known survivor, design review H5) are the
ones to compare with.

The fix and the full sign-off run
---------------------------------

Commit bfd42e7 names every run of ``designs/lsl_f7.json`` by its path
from the project's root, ``+test=../../build/f7/src/tests/cases/NAME``,
and leaves ``f7/bench.patch`` with the four-row lead alone. ``make
f7-bench`` takes the last part of each path and runs inside the copy as
before. The derivative's full sign-off run on that commit (output in
``build/signoff-f7``) took 717 s on 10 cores. Its function checks:

============== ===================== ====================================
check          first run (080571b)   full run (bfd42e7)
============== ===================== ====================================
bench          7 of 15 items         15 of 15 items, all eleven runs pass
lines          no figure             99.153% (1404 of 1416)
branches       no figure             98.044% (752 of 767)
mutants, all   no figure             29 of 30 caught (96.667%)
mutants,       no figure             19 of 20 caught (95%)
control
============== ===================== ====================================

The report gives the mutant notes as::

    note: all: set aside by rule, without proof, and redrawn: 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    note: survivor 2 (all): ../../var/cache/lsl-build/f7/src/rtl/lsl_labeler.v:158: u_labeler.flatten_wmask[12] stuck at 1 (Yosys's $shl, pin Y, bit 12 of 64)
    note: survivor 94 (control): ../../var/cache/lsl-build/f7/src/rtl/lsl_feather.v:288: 'pipe3[7*q] == req_gen[p]' stuck at 1 in 'pipe3[7*q + 1] & (pipe3[7*q] == req_gen[p])', in the logic of u_gain.u_feather.land_have

The run's verdict is still ``SIGNOFF FAIL``, on checks outside this
record. ``frozen`` and the ``f7_macro_moved`` fault stopped because
``build/flow/final/lsl.def`` (the base's final layout) did not exist in
that build, and ``record`` found no row for ``lsl_f7`` in
``runs/signoff.csv``.

Survivor 2 is the base's known survivor H5. Survivor 94 is new and is
read below.

Survivor 94
-----------

Each window row fetches the first two words of its slot in horizontal
blanking. The second read carries the row's generation bit ``gen``, and
it sets ``have`` when it lands three cycles later only if ``gen`` is
still the same. ``gen`` flips whenever the row is cleared (``clear =
first | ~want | moved``) after its first read went out, so a read that
lands after its row was cleared cannot set ``have``. The mutant drops
that check.

A scratch copy of ``build/f7/src`` was given the mutation by hand
(``1'b1`` for the comparison) and its bench was built as the sign-off's
bench build builds it. All eleven runs pass on it. A second copy kept
the RTL as it is and had display statements added that report every
second-word landing whose generation no longer matches, whether the row
is being cleared in that cycle, and any line start at which a shadow of
``have`` under the mutant's rule differs from ``have``. In the eleven
runs such landings occur (between 0 and 41 a run, none in ``persist``).
All but one are at the end of a frame, where the bottom rows are fetched
and then dropped when the slots are cleared. The other, in ``streams``, is
window row 6 landing in the first cycles of a line. Every one lands in a
cycle in which its row is cleared anyway, and none reaches a line start.

A stale landing can only matter if the row is not being cleared when it
lands and the stale ``have`` then lasts until a line start at which the
real fetch has not landed. Reading ``lsl_feather.v`` and
``lsl_gain_fill.v`` case by case:

* Before the first line of a pixel row, ``want`` is ``eligible``. The
  window rows' slots are not written while they are in the window (the
  Slots section), and the slots are cleared only at a frame end or a
  size change, both seen in the first cycle of a blanking. After either,
  no row is complete again for at least a row of ``C`` cells, so the
  landing three cycles later finds its row cleared.
* A row that completes late (the free window before line ``2p``, or a
  late look-ahead row in a short vertical blanking) can still have its
  second read in flight at the line start. The line start clears it and
  latches ``live`` as 0. From the next cycle ``want`` is ``live`` (at a
  frame start, from the cycle after), so the row is cleared in every
  cycle of that line and the stale ``have`` never reaches the next line
  start.
* Before the second line, ``want`` is ``live``, which is fixed for the
  line, and the row does not move. The fetch issues all its reads in the
  first four cycles of the blanking (at most four reads on a memory,
  which the fill's write waits behind) and they land by the seventh, so
  with the specification's minimum of 8 cycles nothing is in flight at
  the line start. Only a blanking of four cycles or fewer leaves a
  second read in flight when the rows move, which can then set ``have``
  on the new row for the whole line.
* Line reads during a line never set ``have``.

No input inside the specification therefore makes the mutant visible,
and the survivor stays listed. Three probe cases, added to a scratch copy
of the patched model and run on both copies, agree:

============ ====================================== ===================================
probe        input                                  result
============ ====================================== ===================================
probe_fs     64 x 32 frames with the vertical       one stale landing at a frame start
             blanking stepped from 366 to 399       (row 3 completing just before it)
             cycles, so that row 3's second read    not cleared in its cycle, gone
             crosses the frame start                the cycle after; both pass, the
                                                    1,216 output lines are equal
probe_hblank 64 x 32 frames with 2 to 6 cycles of   three stale landings reach a line
             horizontal blanking, below the         start, and output lines 132, 133,
             specification's minimum                136 and 137 differ between the two
                                                    copies. The bench passes both,
                                                    since these frames are checked as
                                                    the model or the input
probe_h8     256 x 32 frames with 8 to 12 cycles    no stale landing outside a cleared
             of horizontal blanking                 cycle, the mutant's output equal to
                                                    the design's (288 lines)
============ ====================================== ===================================

So the check guards only against a horizontal blanking below the
minimum, where the mutant takes a stale second word for a row that has
just moved. Nothing was added to the cases, because an input that
reaches it is outside the specification.

The ``probe_h8`` case also fails on the design as it is, in frames 2 to 6
(8, 9 and 10 cycles of blanking, 22 pixel lines in each frame not as the
model), and passes at 11 and 12 cycles. The same case on a copy of the
released base fails in the same frames (24 lines in each). The blanking
is inside the specification's bound for these frames, and the model
gives no note. In the failing frames the display statements show window
row 6 (row ``p+3``) with its second read still in flight at line starts,
which suggests that row ``p+3`` completes late at this width. This was
not traced further. It is either a fault of both designs at the minimum
blanking or a bound that the specification gives too low::

    [20126000] ERROR pixels: frame 2 line 4 hash daf4c7dca83ee3c0, expected 608e42e91a8e1200 (not the input either)

Bench time
----------

``make f7-bench`` passed all eleven runs in 19.6 s of wall time, the
runs adding up to 16.5 s (``labels`` 3.7 s and ``persist`` 3.3 s the
longest), against the sign-off's 40 s for all runs together. The
derivative has 11 of the 12 runs that the sign-off allows, since the
early look-ahead joined ``streams`` and the new bound joined ``vblank``.
The sign-off's bench check took 40.7 s with its build included.

The new vertical blanking bound
-------------------------------

The ``vblank`` case ends with four 3840x32 frames, the last after a
blanking of exactly the bound, 10,115 cycles (``5*C`` is 9,600 of it),
which the bench must dim as the model does. In a scratch copy of
``build/f7/src`` that frame was given the base's bound, ``4*C``, while
the rule still demanded that it be dimmed::

    -        blank = case.bounds[-1] if frame == 3 else 16000
    +        blank = case.bounds[-1] - full_width // 2 if frame == 3 else 16000
    ...
    -        must_dim = int(sweep[frame] >= case.bounds[frame - 1])
    +        must_dim = int(sweep[frame] >= case.bounds[frame - 1] or frame == full[3])

``python3 lsl_cases.py vblank`` then gave the frame 8,195 cycles and
printed the case's own guard, ``note: vblank: the full-width frame is not
at the bound``, which stops ``make f7-rtl``. The bench, built from the
copy as ``make f7-bench`` builds it, failed there, and passed on the case
as committed::

    [369448000] ERROR frame 18 without SHORT_VBLANK: 2 of 32 lines differ from the model
    BENCH FAIL

The two lines are pixel row 0, which loses row 3 when the look-ahead of
rows 0 to 3 does not fit the blanking. With the model's bound written as
``LOOKAHEAD_LEAD * columns + ...`` (``4*C``), ``python3 lsl_model.py
--self-test`` stopped with exit status 1::

    AssertionError: vblank bound below the look-ahead of 4 rows at full width

As committed it prints ``feather divider exact up to S = 525; vblank
bound at full width 22416 cycles of 86760`` and passes.

Probes on size changes
----------------------

Each probe is a case edit in a scratch copy, the base being the
repository's ``rtl``, ``tb`` and ``model`` and the derivative a copy of
``build/f7/src``. Each copy's bench was built as ``make f7-bench`` builds
it and ran ``+test=streams`` after ``python3 lsl_cases.py streams``.

X1 adds these lines at the end of the base's ``streams`` case, and in the
derivative's ``streams`` case just before its 64-pixel frames, so that
frame 25 is the first 64-pixel frame in both::

        wide_scene = background(128, 32) + logo(6, 0, 20) + logo(70, 6, 20)
        for frame in range(4):
            case.run_frame(128, 32, wide_scene)
        narrow_scene = background(64, 32) + logo(6, 0, 20)
        for frame in range(5):
            case.run_frame(64, 32, narrow_scene)

X2 removes ``case.core_reset()`` ahead of the derivative's 64-pixel
frames. On the base the same frames are added at the end of ``streams``,
without the reset::

        small_width, small_height = 64, 32
        small_scene = background(small_width, small_height) + logo(6, 2, 14) + logo(36, 18, 14, YELLOW)
        case.configure(dim_enable=1, persist_threshold=1, age_min=1, strength=15, min_cells=8)
        for frame in range(6):
            case.run_frame(small_width, small_height, small_scene)
        case.expect_state()
        case.expect_objects()

X3 adds four full-width frames after 64-pixel frames that follow a core
reset (on the base, the X2 lines with ``case.core_reset()`` ahead of
them, at the end of ``streams``; on the derivative, at the end of its
``streams`` case)::

        full_scene = background(3840, 16) + logo(1000, 0, 12)
        for frame in range(4):
            case.run_frame(3840, 16, full_scene)

All six runs fail:

===== ================================== ==================================
probe base                               derivative
===== ================================== ==================================
X1    frame 25 lines 0 to 11 differ;     frame 25 lines 0 and 1 differ;
      frames 27 to 29 map row 0,         frames 27 to 29 map row 0,
      frame 29 lines 0 to 25 undimmed    frame 29 lines 0 to 27 undimmed
X2    frames 23 to 26 undimmed, map      the same, with the same map
      row 0, two object reads            and object lines
X3    frame 27 lines 0 to 11 differ;     frame 27 lines 0 and 1 differ;
      frames 29 and 30 undimmed,         frames 29 and 30 undimmed,
      map row 0                          map row 0
===== ================================== ==================================

X1 is the old map's levels kept over a width change. Rows of the old map
that the look-ahead took before the change is seen at the end of line 0
keep their levels, and the block dims the new frame with them while the
model dims nothing, because the map is not valid. The base dims six pixel
rows of frame 25 so. The derivative clears its slots and the row being
filled at a size change, which leaves only its first pixel row (lines 0
and 1). Before that change its gain unit failed the released ``resets``
case at frame 9, which was seen before this run and not repeated here,
and the patched RTL passes that case. The ``vblank`` case
leaves its size change's frame out of the rule for this reason.

X2 is a lost count in cell row 0. From the third frame after a width
change without a core reset, a cell of row 0 beside a logo keeps count
1 where the model counts up, and the frame is not dimmed where the model
dims. In X2 it is cell 2, diagonally above and left of the logo::

    [131727000] ERROR pixels: frame 23 line 0 hash 57532f6aaf627000, expected 02c148ec2d7b89c9 (  equal to the input)
    [131870000] ERROR map: frame 23 row 0 cell 2: label 1 count 1, expected label 1 count 2
    [136908000] ERROR map: frame 24 row 0 cell 2: label 1 count 1, expected label 1 count 3
    [150471000] ERROR op 367: register 0x12 read 00332e03, expected 00b32e0b (mask ffffffff) after frame 26

These lines are the derivative's. The base gives the same map and
register lines at other times, and the same pixel output against its own
model's hashes.

The frames 27 to 29 of X1 show the same (``label 0 count 1, expected
label 1 count 2``), and so does X3 from the third full-width frame
after a change from 64 pixels (``map: frame 29 row 0 hash
14c3ffee67633207, expected fe84c62bd62bda9e``). So the fault follows the
width change and cell row 0, not the 64-pixel width. That is read from
these runs only and was not traced in the RTL. With a core reset before
the 64-pixel frames both designs pass, which is how the derivative's
``streams`` case takes them. The base has the same fault, so it is not
the derivative's.

The look-ahead lead
-------------------

A copy of the derivative's RTL with its lead at ``p+5`` in both limits
passed all eleven runs::

    -    assign row_limit = between ? 11'd3 : cur_line[11:1] + 11'd4;
    +    assign row_limit = between ? 11'd3 : cur_line[11:1] + 11'd5;         (lsl_gain_fill.v)
    -            ahead_row_limit <= ahead_between ? 11'd3 : cur_line[11:1] + 11'd4;
    +            ahead_row_limit <= ahead_between ? 11'd3 : cur_line[11:1] + 11'd5;   (lsl_map_in.v)

No case can catch it while the stream keeps its order. ``LA(p+5)``
follows ``C(p)``, which the block takes in line ``2p+2``, when the limit
is already ``p+5``. The look-ahead therefore never runs more than four
rows ahead, whichever limit is built. Only a stream that breaks the order
could reach the limit, and such a stream clears the map-valid flag. This
rests on the stream order as specified and was not traced cycle by
cycle.

Not done
--------

* Survivor 94 gets no test, for the reason above, and stays listed
  beside H5. ``f7/model.patch`` is unchanged.
* The ``probe_h8`` failure at 8 to 10 cycles of horizontal blanking in
  both designs was not traced, and no bench case runs at the minimum
  blanking.
* Gate-level simulation of the derivative was not run by hand. The
  sign-off's ``gatesim`` check passed in the full run.
* X1 (the derivative's first pixel row), X2 and X3 stay as faults of both
  designs. No case in the bench shows them, and none was added, since
  each would fail.
