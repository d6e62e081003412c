Derby-LSL specification
=======================

Derby-LSL is the logo segmentation limiter of a 4K OLED TV display
processor. It watches the video for static, high-contrast areas such as
channel logos, groups them into objects, follows the objects from frame to
frame and dims them slowly so that the panel does not burn in. The block is
one flat level, ``lsl``, in ASAP7 at 1.0625 GHz (941.18 ps), and at
1.2 GHz in its speed grade (see Speed grade), with 16 SRAM
macros and about 32,000 standard cells after synthesis (41,000 after
placement, with scan, port buffers, repair and the clock tree). The
requirements planned about 50,000 standard cells. That count was an
estimate made before the RTL existed, and the measured counts replace it
(see RTL freeze).

This document is the plan that the RTL, the reference model and the
testbench are built from. Port-level behaviour and the register map are in
the interface specification (Derby-LSL interface, all sections); this page
gives the function, the memories, the pipelines, the floorplan and the
clocking.

Data flow
---------

Pixels arrive two per cycle on ``vi_*``. Every 2x2 block of pixels is a
*cell*, so a 3840x2160 frame has 1920x1080 cells, and a cell row spans two
lines. Cell row ``r`` holds lines ``2r`` and ``2r+1``. In one cycle the input
carries two pixels of one line, which is exactly one cell column, so the
whole block runs at one cell per cycle.

The units, in the order of the data:

============== =========================================================
unit           job
============== =========================================================
timing         measures the frame, counts lines and columns, detects the
               end of the frame
edge           luma, Sobel gradient, cell completion, persistence count
labeler        4-connected labels of persistent cells, union-find table
statistics     count, luma sum, persistence sum and object vote per label
resolver       folds merged labels, tracks up to 64 objects, writes the
               remap table, in vertical blanking
gain           level of each cell from the previous frame's map, 5x5
               feather, pixel scaling
map reader     two passes of the previous frame's cell map from the input
               stream
map writer     this frame's cell map to the output stream
registers      register file and the register-port crossing
============== =========================================================

Frame geometry
~~~~~~~~~~~~~~

The frame size is measured, never configured. A line is a run of beats with
``vi_valid`` high that starts with ``vi_ls``. The first line of a frame has
``vi_fs`` and ``vi_ls`` together. Within a line ``vi_valid`` stays high: the
line ends at the first cycle with ``vi_valid`` low. The width ``W`` in
pixels is twice the beat count of the line, the height ``H`` is the number of
lines.

Supported sizes: ``W`` from 64 to 3840 in steps of 16, ``H`` from 8 to 2160
in steps of 2. The number of cell columns is ``C = W/2`` and of cell rows
``R = H/2``.

The block compares each frame with the one before it. A frame has the
*same size* as the previous one when every line has the previous width and
the frame has the previous height. The end of a frame is detected when its
line count reaches the previous frame's height. Without a previous frame
(after a core reset) the end is only seen at the next ``vi_fs``, which
counts as a short frame (below). The width of a frame is that of its last
line and its height counts every line, and a short frame's size becomes the
size that the next frame is compared with. Lines beyond the previous height
are counted but not processed, and a ``vi_fs`` that arrives while the last
row is still completing cuts the completion off.

A frame with more lines than the one before is processed at the previous
height. Its last cell row completes with the map like that of any frame.
The size change is seen at the first extra line but does not clear
map-valid while that row is still completing. Heights are even, so a second
extra line follows the completion and clears it. A frame with fewer lines
is seen to be short only at the next ``vi_fs``, and until then the
block takes it for a frame of the previous height: its last pixel rows are
feathered with the old map's rows below its last line (after 32-line
frames a 16-line frame dims lines 12 to 15 with map rows 8 and 9), and a
register read in the blanking after it still gives ``MAP_VALID`` and
``SIZE_CHANGE`` as before it. ``FRAME_SIZE`` is the size of the frame before
the one in progress, loaded at each frame start, so it reads 0 until the
second frame start after a core reset.

Edge unit
~~~~~~~~~

Luma of a pixel with 10-bit components::

    Y = (77*R + 150*G + 29*B) >> 10          (8 bits, 0 to 255)

The gradient of pixel ``(x, y)`` is a Sobel magnitude on luma, with the
picture's border replicated (row ``-1`` reads row 0, column ``-1`` reads
column 0, and likewise at the far edges)::

    gx = (Y[x+1,y-1] + 2*Y[x+1,y] + Y[x+1,y+1]) - (Y[x-1,y-1] + 2*Y[x-1,y] + Y[x-1,y+1])
    gy = (Y[x-1,y+1] + 2*Y[x,y+1] + Y[x+1,y+1]) - (Y[x-1,y-1] + 2*Y[x,y-1] + Y[x+1,y-1])
    G  = (|gx| + |gy|) >> 3                  (8 bits, 0 to 255)

A pixel is an edge pixel when ``G >= EDGE_THRESHOLD``. A cell is an edge
cell when any of its four pixels is an edge pixel.

The gradient of line ``y`` needs line ``y+1``, so it is computed while line
``y+1`` arrives, from the two previous lines in ``u_luma_row0`` and
``u_luma_row1``. Line ``y`` is written into row memory ``y mod 2`` (16 luma
values per word, word ``x/16``). While line ``2r+1`` arrives, the top half of
each cell of row ``r`` (sum of the two luma values, 9 bits, and the OR of
the two edge flags) goes to ``u_pair_row`` (8 cells per word, 16 bits per
cell: ``[8:0]`` luma sum, ``[9]`` edge, ``[15:10]`` zero). While line
``2r+2`` arrives, the bottom half is computed and the cell is *complete*. The
last row completes in vertical blanking from the row memories, with the
bottom border replicated; it starts in the cycle after the end of the last
line and runs one cell per cycle.

A completed cell gives:

============ ==============================================================
field        value
============ ==============================================================
luma         (sum of the four luma values) >> 2
edge         edge cell
old count    persistence count from the completion pass, 0 where the map
             is not valid or the record is missing
count        edge: min(old + 1, 15); otherwise max(old - 1, 0)
persistent   count >= PERSIST_THRESHOLD
border       cell in column 0 or C-1, or in row 0 or R-1
vote         the previous object of the cell (below), or none
============ ==============================================================

Persistence counts move by one per frame, so a logo needs
``PERSIST_THRESHOLD`` frames of edges to become persistent, and as many
frames without to fade.

Labeler
~~~~~~~

Persistent cells are labelled 4-connected in raster order at one cell per
cycle. Labels are 9 bits. Label 0 means unlabeled, and labels 1 to 511 are
handed out in increasing order from 1 at every frame start.

The labeler keeps, for every label, a parent in the union-find table
``u_uf_table`` (512 entries of 16 bits, four to a word, entry ``l`` in word
``l/4`` bits ``16*(l%4)`` upward: ``[8:0]`` parent, ``[15:9]`` used by the
resolver). A link always points from the larger label to the smaller one, so
a parent is never larger than its child. The table is *flat* at the start of
every cell row: every entry holds its root.

Per cell the decision uses the *run label* ``X`` (the label of the cell to
the left, 0 if that cell is not labelled), the raw label ``U`` of the cell
above from the label row of the previous cell row, and ``Y``, the parent of
``U`` read from the table. Each label also has a *linked* flag, cleared at
every row start and set when the label's entry is written by a link in this
row.

============================== ============================================
case                           action
============================== ============================================
cell not persistent            label 0, ``X`` becomes 0
``X = 0``, ``U = 0``           new label ``N`` (next free), its entry is
                               written with parent ``N``; if none is free,
                               label 0 and the exhaustion count rises
``X = 0``, ``U != 0``          label ``Y``
``X != 0``, ``U = 0``          label ``X``
``X != 0``, ``U != 0``, Y = X  label ``X``
``X != 0``, ``U != 0``,        link: the entry of ``max(X, Y)`` is written
``Y != X``, neither flagged    with parent ``min(X, Y)`` and that label is
                               flagged; the cell and the rest of the run
                               take ``min(X, Y)``
``X != 0``, ``U != 0``,        the pair ``(X, Y)`` is queued; the cell
``Y != X``, either flagged     takes ``X``
============================== ============================================

Only an unflagged label is a root for certain, because nothing has written
it in this row, so only a pair of two unflagged labels is linked at once.
Every other pair goes to the merge queue, and the flatten settles it with
full finds. This also covers the case where both labels already belong to
one object (the second review's arch case ``A . B . C . C . A``): the full
finds return one root and the pair is dropped.

The merge queue holds 16 pairs. In the worst case a row can queue one pair
per four columns (``C/4``, 480 at full width): a long run first links many
upper labels, and later short runs each touch two of them. Such masks do not
occur in video, so the queue is kept short. A pair that does not fit is
lost, which leaves two labels of one object apart, and is counted in
``QUEUE_OVERFLOWS``.

The table read for the decision has no output register, and its writes pass
the wrapper's write register, so a write lands two edges after its decision.
The lookups of the next two cells therefore miss it. The decision compares
``U`` with the labels linked by the two previous cells and takes the newer
link's parent when one matches. The linked flags are flip-flops and need no
bypass.

Labels of the current row are written to one of ``u_label_row0`` and
``u_label_row1`` (row ``r`` uses memory ``r mod 2``, 8 cells per word, 16 bits
per cell with ``[8:0]`` the label). Row 0 has no upper row and reads ``U =
0``.

After the last cell of a row the *flatten* runs:

1. every label from 1 to ``N-1`` in increasing order gets ``parent =
   parent(parent)``; because parents are smaller, one pass makes the table
   flat;
2. each label of each queued pair is replaced by its root, read from the now
   flat table;
3. the pairs are joined in flip-flops, the larger root under the smaller;
4. if any pair joined two roots, one more pass rewrites the entry of every
   joined root with the smallest root of its group.

Finds on the table before step 1 would have no bounded depth, because links
within one row can chain over half the row, so the queue is settled only
once the table is flat. Every root ends as the smallest label of its
component, whatever the order. The flatten takes at most ``4*(N-1) + 3*Q +
9`` cycles after the last cell's decision for ``N-1`` labels in use and ``Q``
queued pairs, and must end before the first cell of the next row (see
Blanking). If a cell of the next row arrives first, the flatten is abandoned,
the queue is cleared and ``FLATTEN_LATE`` is set, so later rows of that
frame can split objects. After the last row the labeler signals the end of
labelling to the resolver. New labels and links write the whole entry, so
bits ``[15:9]`` are 0 until the resolver writes them.

The bypass covers the links of the two previous cycles rather than cells,
because cells may come with gaps. The flags take a link one cycle late to
keep their fan-out off the decision loop, and the lookup compares the raw
parent with the previous link's child instead, which gives the same result.

Statistics unit
~~~~~~~~~~~~~~~

Every labelled cell updates its label's 64-bit entry at one update per
cycle. The entry of label ``l`` is in bank ``l mod 4`` (``u_stats0`` to
``u_stats3``) at word ``l/4``:

======= ======== ===========================================================
bits    field    meaning
======= ======== ===========================================================
10:0    count    cells, saturating at 2047
29:11   luma     sum of cell luma
44:30   persist  sum of cell persistence counts
50:45   vote     candidate previous object
61:51   votes    majority counter of the candidate
62      (zero)   spare
63      (zero)   kept free for the border flag
======= ======== ===========================================================

The update adds 1 to count, the cell's luma and count to the sums, and runs
one step of the majority vote: a cell with a vote ``v`` sets the candidate
to ``v`` and votes to 1 when votes is 0, adds one when the candidate is
``v``, and subtracts one otherwise. A cell without a vote leaves both. The
first cell of a new label starts from an all-zero entry, whatever the memory
holds.

When count is 2047, the entry is left as it is: all fields stop together, so
the means stay those of the first 2047 cells. With 11 bits for the count the
fields fit in bits 61:0.

The banks are read at edge ``n`` with no output register and written at
edge ``n+1`` straight from the adder, so a label that repeats in the next
cycle takes the result of the previous update from a register instead of the
memory (a one-deep bypass). A label two cycles later reads the memory, which
already holds the write.

Resolver
~~~~~~~~

After the flatten of the last row and the last statistics update the
resolver runs, once per frame, in vertical blanking:

1. Fold: for every label ``l`` from 1 to ``N-1`` whose parent ``p`` differs
   from ``l``, entry ``p`` becomes the fold of entries ``p`` and ``l``. If
   the counts add up to at most 2047 the sums add and the votes combine (the
   same candidate adds the counters; otherwise the larger counter keeps its
   candidate and is reduced by the smaller, and equal counters give 0 with
   the root's candidate). Otherwise the entry with the larger count is kept
   whole (the root's on a tie).
2. Match: every root ``l`` (parent ``l``) with count at least ``MIN_CELLS``
   becomes an object. Its brightness is ``luma / count`` (integer quotient,
   8 bits) and its mean persistence ``persist / count``. If its vote
   counter is above 0, its candidate is a valid object and no lower root has
   claimed that object in this run, the root continues it: age rises by one
   (saturating at 255). Otherwise it takes the lowest object index that was
   not valid before the run and is not yet taken, with age 1. If none is
   left, the root gets no object and ``OBJECT_EXHAUST`` rises. The root's
   object is kept in bits ``[15:9]`` of its table entry (``[15]`` valid,
   ``[14:9]`` index).
3. Retire: every object that was valid before the run and was not continued
   becomes invalid.
4. Remap: for every label ``l`` from 0 to 511 the remap table gets the
   object of ``l``'s root, or no object for label 0, for unused labels and
   for roots without one. Entry ``l`` is in ``u_remap`` word ``l/4``, bits
   ``16*(l%4)``: ``[6]`` valid, ``[5:0]`` object.

An object table entry (``u_objects``, 28 bits):

====== =========== =========================================================
bits   field       meaning
====== =========== =========================================================
0      valid
8:1    age         frames since the object appeared, 1 to 255
16:9   brightness  mean luma of its cells
20:17  level       attenuation level, 0 to 15
24:21  persist     mean persistence count
25     (zero)      kept free for the border flag
27:26  (zero)      spare
====== =========== =========================================================

The level is 0 while the age is below ``AGE_MIN`` and otherwise
``min(brightness >> 4, LEVEL_MAX)``, so bright, old objects are dimmed most.

A flip-flop vector of the 64 valid bits is kept beside the table, and is
cleared by a core reset, so the first run after reset treats all 64 objects
as invalid whatever the memory holds. The remap table is *valid* only from
the end of a complete run until the next run starts. A run that has not
ended when the next ``vi_fs`` arrives is abandoned: the remap table stays
invalid for that frame, all objects are forgotten (the valid vector is
cleared) and ``SHORT_VBLANK`` is set. That frame is not dimmed, and its
persistence counts carry on.

A run takes ``135 + W + 5*N + 5*Kn + 13*Ko + 9*ceil(N/4)`` cycles from the
end of labelling, for ``N`` labels in use (label 0 included), ``Kn`` roots
without an object, ``Ko`` roots with one and a wait ``W`` of 1 to 4 cycles
for the statistics pipeline to drain: at most 6,918 cycles for a full table.

A short frame has no run of its own. It keeps the objects and does not set
``SHORT_VBLANK``. A frame start that follows a frame
without a complete run clears the remap-valid flag, and an end of labelling
in the cycle of a frame start counts as abandoned. Retiring an object only
clears its bit in the valid vector, and the level uses the age after the
increment.

Gain unit
~~~~~~~~~

The gain unit turns every cell's previous-frame label into a level and dims
the pixels by the feathered level around them.

Levels come from the look-ahead pass of the map (below). For each record the
map reader looks up the label in the remap table; if the map and the remap
table are valid and the remap entry is valid, the gain unit reads the
object's level from the object table, otherwise the level is 0. Levels are
kept in eight *slots* of 4 bits per cell column: row ``k`` uses slot ``k mod
8``, which is half ``k mod 2`` of gain row memory ``(k mod 8)/2``, 16 cells
per 64-bit word at word ``128*(k mod 2) + c/16``. At most six slots are live:
the five rows around the pixel row and the row being filled.

For the pixel in cell ``(p, c)`` the feathered level is::

    V[c'] = sum of level(p+i, c') for i = -2..2
    S     = sum of V[c+j] for j = -2..2
    A     = (S * 41) >> 10                    (0 to 15)

where a level outside the picture, or in a row whose slot was not complete
when the pixel row's first line started, counts as 0. A slot is complete
when all cells of its row were written in order, as many as the frame whose
map holds the row has columns (for the rows written in vertical blanking,
the frame that has just ended). A row whose last
word is written at least 7 cycles before the first beat of line ``2p`` on
``vi_*`` counts, and one written later does not, because the blanking fetch
needs those 7 cycles to see the slot complete and read its first two words.
The second line of a pixel row uses the same rows as the first, except
after a width change (see Errors). All slots are
cleared at the end of a frame and at the start of a short frame. ``A`` is
``S/25`` rounded down for every ``S`` up to 375, so it never exceeds 15. Each 10-bit component is
then scaled::

    out = (in * (256 - A * STRENGTH)) >> 8

with ``STRENGTH`` from 0 to 15, and ``A`` forced to 0 while ``DIM_ENABLE`` is
clear. Pixel latency is fixed at 6 cycles: a beat on ``vi_*`` in cycle ``t``
appears on ``vo_*`` in cycle ``t+6``, with ``vo_valid``, ``vo_fs`` and
``vo_ls`` delayed alike, and ``vo_rgb`` is 0 while ``vo_valid`` is low.

The first word of every live slot is fetched during horizontal blanking, so
the pixel path never waits on a memory.

Map streams
~~~~~~~~~~~

A cell's record is 16 bits: ``[3:0]`` persistence count, ``[12:4]`` label,
``[15:13]`` zero. Four records make a 64-bit beat, the lowest column in bits
15:0. A cell row is ``C/4`` beats, with ``tlast`` on its last beat.

The map writer sends every completed cell's new record, unless a frame
start cuts off the last row's completion (Errors): its count and this
frame's label (0 for a cell that is not labelled). ``m_axis_tuser`` marks
the first beat of row 0. A four-beat FIFO absorbs back-pressure; a beat that
finds it full is dropped, ``OUT_DROP`` is set, and the frame's map is
damaged.

The previous frame's map is read twice, in two passes that share
``s_axis`` and are told apart by ``s_axis_tdest``:

========== ======= ========================== =================================
pass       tdest   rows                       use
========== ======= ========================== =================================
look-ahead 0       row ``r+3`` during line    levels for the gain rows; rows 0
                   ``2r+1``                   to 2 in the vertical blanking
                                              before the frame
completion 1       row ``r`` during line      old count and vote of the cells
                   ``2r+2``                   that complete in that line
========== ======= ========================== =================================

The stream order for a frame of ``R`` cell rows is::

    LA0 LA1 LA2 | LA3 C0 LA4 C1 ... LA(R-1) C(R-4) | C(R-3) C(R-2) C(R-1)

with ``tuser`` on the first beat of ``LA0`` and of ``C0``. ``R`` is the
frame's own height, ``H/2``, also where the block wrote fewer rows (a taller
frame, a short frame's last row): the source sends those rows too, with any
records. Each pass has its
own four-beat FIFO, and a beat is accepted when the FIFO of its ``tdest``
has room, so the stream waits while the head beat's pass is full. A
look-ahead row ``k`` is written into its slot only while the pixel row ``p``
satisfies ``k <= p + 3`` (rows 0 to 2 before line 0), and look-ahead rows of
a frame wait until the resolver of the previous frame has ended or been
abandoned, because they need the new remap table. The completion records of
row ``r`` are taken one per completing cell.

For the vote, the completion record's label is looked up in the remap table;
a valid entry gives the previous object, otherwise the cell has no vote.
The remap table's one read port serves the completion pass first and the
look-ahead pass in the other cycles, which in steady state means even and
odd lines. The record's label is the raw label that the cell was given, not
its root, and the persistence sum adds the cell's new count.

Ahead of their use the block holds at most eight beats of each pass: a
two-beat input register, the four-beat pass FIFO and eight looked-up records.
Each frame takes its row length from its own ``LA0``, because the geometry
of the previous frame may still be in force during blanking. Completion
records are matched to completing cells by row and frame, and records of an
older row or frame are discarded. Look-ahead rows of a new frame wait until
the resolver run that follows the last completion of the previous frame has
ended, or until the next frame start. While the remap table is not valid,
look-ahead beats are consumed without lookups and their rows are never
written, so the gain unit gives them level 0.

Records that no frame can use are discarded at a beat a cycle. While the
map is not valid, look-ahead beats are discarded without lookups within the
gain unit's row limit, and after the end of a frame whose map is not valid
every row is discarded. Completion records are not looked up either, and
a beat is discarded once the video has passed its row or the frame has
ended, so the last row's records go at a beat a cycle as it completes.
Whether the map is valid or not, the rest of a look-ahead pass is discarded
from the end of its frame, so that a map that turns valid in the blanking
does not hold the next frame's pass behind old rows.

A pass belongs to the frame whose permit took its row 0: a row 0 taken
after the resolver run, in blanking, belongs to the frame that starts next,
and one taken after a frame start belongs to that frame. A permit that no
row 0 used is withdrawn at the frame end. The source must send every
frame's map in turn, so a frame that ends with its permit unused leaves the
source one map behind. For each such frame the next row 0 to arrive takes
no permit, and its pass is discarded at a beat a cycle, so a late source
catches up instead of shifting its passes. Every frame that ends without
its pass while the source is behind is counted, also while an owed pass is
still being discarded. A frame is not counted when an order error took its
row 0. An order error takes a row 0 when it breaks a pass
whose row 0 still waits for a permit, which is then discarded with the
pass and takes no permit, and when the rejected beat is one where a pass
begins: a first beat without ``tuser`` or with tdest 1, or a ``tuser`` beat
with tdest 0 that breaks the pass before it.

The order check counts the rows of each pass against the height of the
frame whose map it is, so a source that keeps every map in the order of
its own frame breaks no order, however late a map ends. A pass begins at
its first beat, also where that beat breaks the order. Because the source
sends every frame's map in turn, a pass that begins while frames wait
whose maps have not begun is the map of the oldest of them and is held to
that frame's height. Otherwise it is the map of the frame in progress or
of the one just ended: it is held to the geometry in force until the next
frame start, as a pass in step always is, and to that frame's own height
from then on. The first frame after a core reset counts as any other, so
its map, when it begins only after the second frame start, is held to the
first frame's height. The waiting
frames are kept as at most two runs of equal height of up to 1,023 frames
each; a frame that finds no room makes the last run's height unknown, and
a pass of unknown height is held to the order without a row count.

After a core reset one permit is given for the first frame, and the order
check follows the stream from its next ``tuser`` beat with tdest 0. The
stream of that first frame may carry anything or nothing, and a pass that
begins before the first frame's last line has ended is of that stream, not
the first frame's map, whatever its order: the first frame still waits for
its map, and a frame that then ends without its pass leaves the source
behind, as when that stream carries nothing. Whatever row 0 it
leaves waiting is discarded at the second frame start, and the second
frame's pass may be lost, which is harmless because the map is not valid in
either frame. A map that arrives only after the second frame has ended is
taken as the first frame's and discarded with its pass, so the third frame
uses the second frame's map once the stream has caught up.

Errors
~~~~~~

=============== ============================== =================================
error           seen when                      effect
=============== ============================== =================================
input underrun  a completing cell finds the    count 0 and no vote for the rest
                completion FIFO empty          of the row, records of the row
                                               still arriving are discarded,
                                               ``IN_UNDERRUN``
pass order      a beat's ``tdest``, ``tuser``  the beat and the stream up to the
                or ``tlast`` differs from the  next expected ``tuser`` beat with
                order above, including a       tdest 0 are discarded; missing
                ``tuser`` beat that is not     cells get
                                               level 0, count 0 and no vote;
                                               ``IN_ORDER``; map not valid
output drop     the output FIFO is full        beat dropped, ``OUT_DROP``
short vblank    resolver not done at ``vi_fs`` remap invalid for the frame,
                (also where that ``vi_fs``     objects forgotten,
                cuts off the last row's        ``SHORT_VBLANK``
                completion)
short frame     ``vi_fs`` before the line      the unfinished frame's labels,
                count reaches the previous     statistics and map are dropped,
                height                         no resolver run, ``SIZE_CHANGE``
                                               (not after a core reset, while
                                               no size is known)
size change     a line or the frame differs    map not valid, ``SIZE_CHANGE``
                from the previous size (only   
                once a size is known)
queue overflow  merge queue full               pair lost, ``QUEUE_OVERFLOWS``
label exhaust   no free label                  cell unlabelled,
                                               ``LABEL_EXHAUST``
=============== ============================== =================================

The *map-valid* flag says whether the map arriving on ``s_axis`` can be
used. While it is clear, records are consumed but give level 0, count 0 and
no vote, and missing records or order errors are neither reported nor held
against the frame, because the frame does not depend on them. It is
cleared by a core reset, by a size change (at the moment it is seen, but
not during a taller frame's last-row completion, see Frame geometry), by an
input stream error while it is set, by a dropped output beat, and by a
frame start that cuts off the last row's completion. It is set at the end of
a frame's completion only if that frame had the same size as the one before
it and wrote its whole map without a drop or an input error. So a damaged
map is ignored for the whole of the next frame, and after a reset or a size
change the map is used from the third frame on, as long as the map stream
has caught up by then (below).

A width change is seen at the end of line 0 of the new frame. By then the
look-ahead has written rows 0 to 2 of the old map, so line 0 is dimmed from
them. Line 0 is the only line of that frame that is dimmed, and it is
dimmed as follows. Cell column ``c`` of line 0 gets
``A = (41*S) >> 10``, where ``S`` sums the old levels of rows 0 to 2 over
the old columns ``c-2`` to ``c+2`` that lie inside the old width, including
columns at or beyond the new width. Each old level is what an ordinary frame
gives the old record, through the remap table and the object levels of the
resolver run before the frame. The pixels are then scaled with the new
frame's own ``DIM_ENABLE`` and ``STRENGTH``. Line 0 is dimmed only if the map
and the remap table were valid at the frame start, and the rule holds when
the vertical blanking before the frame covers the bound for the old width
(Blanking), because a look-ahead row that is late leaves its row undimmed.
For example, after 256-pixel frames a 64-pixel frame dims cells 30 and 31 of
line 0 with the levels of old columns 32 and 33 as well. From line 1 on
nothing is dimmed in that frame.

The exception is a width change right after a ``CONTROL`` write. Rows 0 to 2
are normally looked up before ``vi_fs``, with the copy of ``BORDER_KEEP``
taken at the previous frame start, but a row looked up after ``vi_fs``,
because the resolver ran long or the map came late, uses the new copy. If
``CONTROL`` was written in the frame before the change, an object with the
border flag in rows 0 to 2 is therefore dimmed on line 0 or not depending on
how long the resolver ran and when the map arrived. Line 0 of such a frame
has no one answer, and the testbench does not compare it.

After a size change the old map still arrives whole on ``s_axis``, and the
block takes at most one beat a cycle. Let ``B`` be the old map's beats
(``C*R/2`` of the frame before the change) and ``b`` the beats of a new
frame's map. Counting from the start of the second new frame, let ``P_k``
be the period of new frame ``k`` (its lines and the blanking after them)
and ``T_k`` the cycles of its lines. New frame ``j`` (``j >= 3``) has caught
up when::

    B + (j-2)*b <= P_2 + ... + P_(j-2) + T_(j-1)

The old map is the first new frame's pass, and it is taken a beat a cycle
from the second new frame's start at the latest. Each new frame that ends
before its own pass starts adds one map that is discarded at ``b`` cycles,
and the map of frame ``j-1`` cannot be sent before that frame's last line.
The second new frame never has a valid map, and a later frame that has a
valid map but has not caught up underruns, which leaves the next frame
without a valid map. So the map is used again from frame ``j`` when ``j``
is odd and from frame ``j+1`` when ``j`` is even, and every later frame
then uses the map of the frame before it. No older map is ever used with
``MAP_VALID`` set. This assumes a source that sends every map in turn as
soon as the block takes its beats, and blanking within the bounds. With the
bench's timing (case ``recovery``):

======================= ============= ======================
change                  caught up (j) map used from new frame
======================= ============= ======================
3840 x 32 to 64 x 32    6             7
3840 x 32 to 256 x 32   5             5
768 x 134 to 768 x 18   4             5
256 x 38 to 112 x 10    4             5
1024 x 216 to 1024 x 72 3             3
3840 x 16 to 96 x 24    6             7
======================= ============= ======================

Blanking
~~~~~~~~

Horizontal blanking (cycles with ``vi_valid`` low between two lines) must be
at least::

    HBLANK >= max(11, 4*N + 68 - C)

where ``N`` is the number of labels in use so far in the frame. Two things
must fit into it. The flatten of a row must end before the first cell of
the next row. For the last row, which completes right after the frame's last
line, that leaves one line and one blanking interval, and this case sets the
second term. Line ``2p`` also needs look-ahead row ``p+2``, which is written
in the blanking just before that line. Its lookups share the remap table's
read port with the completion pass, so they start only once the completion
records of row ``p-2`` have been looked up at the end of line ``2p-2``, and
the first eight completion records of row ``p-1`` take the port before the
last lookups of row ``p+2``. The last word of row ``p+2`` is therefore
written ``2*HBLANK - 15`` cycles before the first beat of line ``2p``, and
the feather needs it 7 cycles before that beat (see Gain unit), which sets
the first term. This assumes a source that offers the
look-ahead beats as soon as the block takes them. At full width (``C =
1920``) 11 cycles suffice up to 465 labels, and 192 cover a full table.

The second term assumes a full merge queue. The ``phases`` link chain at 64
pixels, for which it gives 72 cycles, passes down to 11.

Vertical blanking (cycles from the end of the last line to the next
``vi_fs``) must cover the last row's completion, its flatten, the resolver
run and the look-ahead of rows 0 to 2::

    VBLANK >= 4*C + 9*N + 13*K + 9*ceil(N/4) + 400

with ``C`` cell columns, ``N`` labels and ``K`` roots of the frame that has
just ended, since its map is the one whose rows 0 to 2 are looked ahead. The
blanking before the first frame of a narrower size therefore needs the bound of
the wider frame before it. At full size with a full label table (512 labels and
512 roots) this is 20,496 cycles, which a 2160-line frame's 45 blank lines
(about 99,000 cycles) cover. Shorter blanking is safe: the resolver is
abandoned as described, and look-ahead rows that are late leave their rows
undimmed.

Below ``C + 13`` cycles the next ``vi_fs`` also cuts off the last row's
completion, which clears map-valid (Errors)::

    VBLANK >= C + 13

Counting the first cycle after the last line as cycle 0, the last row is
replayed from the luma rows at one cell a cycle from cycle 1, so its last
cell enters the edge unit at cycle ``C``. It leaves the edge unit at cycle
``C + 8`` and is in the labeler's last stage at cycle ``C + 13``. A frame
start clears every stage up to that one, and a ``vi_fs`` in cycle
``VBLANK`` takes effect a cycle later through the input register. At 80
pixels (``C = 40``) a blanking of 52 cycles therefore loses the last
records, and one of 53 cycles keeps the whole map. Between this bound and
the one above, every record leaves the block and the map stays valid, while
the resolver run is abandoned.

Resets
~~~~~~

Each clock domain has its own reset, asserted asynchronously and released
through ``lsl_reset_sync``. All other flip-flops use the synchronized reset
synchronously.

A core reset (``rst_n``) alone clears the frame state, both FIFOs of the
input stream and the one of the output stream, the map-valid and remap-valid
flags, the object valid vector and the registers. While it lasts,
``vo_valid``, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and
``reg_ack`` does not rise once the reset has reached the register-port
domain (an acknowledge already on its last ``reg_clk`` edges can still
rise, by the edge rule of the interface specification). A register request that has not been acknowledged
at the port when the core reset reaches the register-port domain is served
after the reset; one whose acknowledge has reached the port is not repeated.
After the reset the block waits for the next ``vi_fs``.

A register-port reset (``reg_rst_n``) alone returns the register-port
handshake to idle and drops ``reg_ack``; the video path runs on. A core
access in flight completes in the core and its acknowledge is discarded.

In the metal-only revision and in ``lsl_fix`` a core reset sets ``DIM_ENABLE``
(``CONTROL[0]``) to 1, so a bright static object is dimmed from the first frame
after the reset with no register write, and a register-port reset alone leaves
``CONTROL`` as it was. The frame-start copy of ``DIM_ENABLE`` still resets to
0. After a core reset the block waits for the next frame start, which loads the
copy from the register, and no level is non-zero before the resolver's first
run, so a 1 in the copy could not be seen at any port.

The register-port crossing is specified in the interface specification.

Memories
--------

Every macro sits behind a wrapper that registers its address, controls and
write data next to its pins, and its read data unless noted.

============== ===================== ========== =================================
instance       macro                 read data  contents
============== ===================== ========== =================================
u_luma_row0/1  fakeram_256x128       registered luma of line ``y mod 2``, 240
                                                words per line
u_pair_row     fakeram_256x128       registered top halves of row ``r``
u_label_row0/1 fakeram_256x128       registered labels of row ``r mod 2``
u_uf_table     fakeregfile_128x64    raw        parents; write registered
u_remap        fakeregfile_128x64    registered label to object
u_stats0..3    fakeregfile_128x64    raw        statistics; write unregistered
u_objects      fakeram7_64x28        registered object table
u_gain_row0..3 fakeram_256x64        registered level slots
============== ===================== ========== =================================

A registered single-port read returns its data three cycles after the
request (input register, macro, output register). Raw reads return it two
cycles after the request. No macro content is used before it has been
written in the current frame or by the resolver: the label row of row 0 is
not read, a new label's entry is written before use, statistics of a new
label start from zero, and the remap and object tables are guarded by the
remap-valid flag and the object valid vector. A four-state simulation from
unknown SRAM contents therefore gives known outputs.

Every user takes a read at a fixed phase after its own read. Raw reads
are taken in the cycle right after the macro's read edge: the decision's
lookup in s5 after its request in s3, the flatten's and the resolver's two
cycles after the request, a statistics update's operand in the cycle after
the bank read, the fold's child and root at the end of phases 2 and 3 after
reads issued at phases 0 and 1, and a statistics readback at the end of
``i+2`` after a request in cycle ``i``. A registered read is taken in the
cycle after the output register has captured it, with one exception: the
labeler fetches the upper label word once every eight cells and takes it
from the output register in s3 of each of the eight cells, while that
register reloads from the macro in every cycle. The label rows therefore
rely on the macro holding its read output over the seven cycles between
fetches, in which that memory is neither read nor written. The base clocks
every macro in every cycle and relies there on an unselected edge leaving
the read output alone, as the project's macro models do. In the low-power
revision no macro gets a clock edge in a cycle in which it is not selected,
so every macro holds its output until its next access.

The object table's one port serves the resolver first, then the map reader,
and a register read of ``OBJECT_DATA`` takes the first cycle that neither
uses. The resolver leaves free cycles between its accesses, and the map
reader reads no object while the resolver runs. The map reader reads the
table for every look-ahead record whose label has an object, at one record a
cycle, and each completion lookup takes a cycle from the look-ahead. In a
frame the completion records of row ``r`` come between look-ahead rows
``r+3`` and ``r+4``, so the table is busy for at most ``C`` cycles in a row,
less than a line. Rows 0 to 2 of the next frame follow one another in the
vertical blanking with no completion row between. Eight records of row 3
are then looked up and wait in the block until line 0 starts, and the rest
of the row follows at once. If line 0 starts before the eighth of them is
looked up, row 3 runs on without a stop and the table is busy for ``4*C``
cycles in a row, with ``C`` of the frame that has just ended. A read of
``OBJECT_DATA`` then waits that long beyond its usual acknowledge. Row 4
cannot extend the run, because ``C0`` comes before it. ``lsl_f7`` looks up
rows 0 to 3 in the vertical blanking and row 4 in line 0, so its bound is
``5*C``. At the port the wait is rounded up to a ``reg_clk`` edge. At 64
pixels (``C = 32``), for example, 128 cycles (120.5 ns) can show as 31
``reg_clk`` periods, about 131 cycles.

``FEATHER_ROWS`` (3 or 5, default 5) is the released RTL's window height,
with ``A = (S*69) >> 10`` for 3 rows. That formula is not ``S/15`` rounded
down, and the two first differ at ``S = 104``. No model or bench run covers
the 3-row option, which is not a configuration of the project. The gain rows
hold ``FEATHER_ROWS + 1`` live slots among eight, so 3 and 5 fit the four
gain row memories with slots to spare. Seven rows fit them as well, with all
eight slots live, but they need row ``p+3`` complete before line ``2p`` and
therefore another stream order. The released RTL refuses 7 at elaboration,
and seven rows are built as a derivative (see Seven-row derivative).

Clocks and test
---------------

========= ============================== ============
clock     func                           shift
========= ============================== ============
clk       0.941176 ns (1.0625 GHz)       10 ns
reg_clk   4.0 ns (250 MHz), asynchronous 10 ns
========= ============================== ============

Every functional flip-flop except the reset synchronizers' is a scan
flip-flop on one of 16 chains. Chain 15 holds the ``reg_clk`` flip-flops and
chains 0 to 14 the ``clk`` ones, and no chain ends on a synchronizer's first
stage. ``scan_en`` selects shift and ``test_mode`` bypasses the reset
synchronizers. The RTL declares the scan ports and ties ``scan_out`` low;
the chains are stitched in the layout. Clock gates (``lsl_clock_gate``,
test enable on ``scan_en``) sit on the resolver, the statistics pipeline,
the flatten engine, the row pack registers and the register file.

Both modes are constrained in ps and fF, one file each. In shift only
``test_mode`` is held at 1. ``scan_en`` is left free, so the 10 ns test clock
times the shift paths, the capture paths and the ``scan_en`` tree to every
scan flop and clock gate. The layout flow reads the function constraints
with ``scan_en`` freed and given the whole period, so that the port gets its
buffer and the tree gets its hold repair. In function the two clocks have
no fixed phase, so every path between them is bounded to one period of the
faster clock (941 ps) with ``set_max_delay -ignore_clock_latency``, and its
hold check is cut. This is safe because every such path ends in a
synchronizer or carries held data that a synchronized level qualifies. In
shift both are the same 10 ns test clock, and the paths between them are
bounded to 10 ns in the same way. Their hold is cut there too and is not
repaired, although the clocks are in phase: the ``reg_clk`` tree reaches its
flops about 110 ps before the ``clk`` tree at FF, so the 21 paths from
``u_reg_port.core_*`` into ``u_regs.access_*`` and
``u_regs.u_request_sync.stage1`` would miss hold by up to 94.6 ps (run R36).
A capture must therefore pulse one clock at a time (integration notes,
Scan). ``rst_n`` and ``reg_rst_n`` are asynchronous
inputs and carry no input delay. They are bounded to one period of their own
clock in the same way, which also covers the test bypass in shift, where
``rst_n`` reaches the flops of both clocks. Every other port is timed from
the mean clock arrival at the registers with the budget of its interface.

The chains are stitched by location after global placement. The ``clk``
flops are cut into 15 strips of equal count from west to east, and each strip
is ordered row by row in alternating direction from the south. ASAP7's scan
flop has only an inverted output, so every flop inverts the chain, and a
pattern must be loaded with the polarity of its position. A chain whose last
flop samples the other clock is rotated until it does not.

Floorplan
---------

The die is a rectangle of about 1.6:1 sized for 56% utilization at the
start. All sixteen macros stand in one band along the north edge, grouped
by unit from west to east in the order of the data, with pins (M4, on one
long edge) facing streets that hold each unit's pack and unpack logic:

====== ============================ ============================== ======================
street west side (pins east)        east side (pins west)          logic
====== ============================ ============================== ======================
S1     u_luma_row0                  u_luma_row1                    luma line buffer
S2     u_pair_row                   u_label_row0                   cell completion
S3     u_label_row1                 u_uf_table over u_stats0       labeler
S4     u_stats1 over u_stats2       u_stats3 over u_remap          statistics, resolver
S5     u_gain_row0 over u_gain_row1 u_gain_row2 over u_gain_row3   feather
====== ============================ ============================== ======================

``u_objects`` sits at the south mouth of S4. The south band holds the pixel
path from the west pins to the east pins, the register port and the clock
root at the south centre. The power grid uses the M1 and M2 rails, vertical
M5 straps (which cross the macros' M4 supply pins), horizontal M6, and a top
mesh of M8 and M9 with the supply pins on M9; layers are joined only where
they cross. Signals route on M1 to M7.

The outline is derived from the first synthesis with the default feather
height: 5,468 um2 of standard cells after the scan flops are put in, and
11,604 um2 of macros. At 56% that asks for a core of 30,490 um2, which at
1.6:1 is 220.86 x 137.97 um (4,090 sites by 511 rows). The die adds 1.08 um
on every side, so it is 223.02 x 140.13 um. The macro columns are
142.12 um wide together, which leaves five streets of 15.71 um, just over
the 15 um that a street needs.

The macro band starts one M4 track (0.048 um) below the top of the core,
because the macro pins are snapped to their tracks and would otherwise stick
out of the core. ``u_objects`` is centred on S4, 10 um below the band, which
is 8 um below the band's 2 um halo. The table is only 6 um tall and is
crossed by one M6 strap of each net. Just under the halo both would lie
beneath M8 straps of the other net, which leave no room for a stacked via to
M9, while 8 um lower they pass between the M8 pairs and reach M9. Rows are
cut 2 um around every macro.

========================= ======= ==========================================
ports                     edge    where
========================= ======= ==========================================
``vi_*``                  west    south band, below the macros
``vo_*``                  east    south band, below the macros
``m_axis_*``              north   over S3, above the map writer
``s_axis_*``              north   over S4, above the map reader
``scan_in``, ``scan_en``, south   west of the centre
``test_mode``, ``rst_n``
``clk``                   south   centre
``reg_*``                 south   east of the centre
``scan_out``              south   east end
========================= ======= ==========================================

======= ============ ====== ======= ================================
layer   direction    width  pitch   joined to
======= ============ ====== ======= ================================
M1, M2  rails        0.018  0.54    each other, M5
M5      vertical     0.12   5.4     M2, M6, macro M4 supply pins
M6      horizontal   0.288  5.4     M5, M9 through stacked vias
M8      horizontal   1.6    21.6    M9
M9      vertical     1.6    5.4     M6, M8; supply pins
======= ============ ====== ======= ================================

Vias from M6 to M9 and from M8 to M9 use a cut pitch of 0.114 um, because
the default via arrays break the via spacing rules there. No grid wire is on
M7, which is left to signals.

Spare cells for the border change stand beside the statistics banks, the
resolver, the gain unit and the register file: four NAND2, four NOR2, two
each of INV, AOI22, OAI22, XOR2 and BUF, and four scan flops per group, all
with their inputs on a tie-low cell. The gates are kept from repair; the flops
are clocked by ``clk`` and left free, because a kept flop stops the clock tree
builder.

Border change
-------------

Objects that touch the picture edge, such as tickers, must stay undimmed
once the TV maker approves the tuning. The base revision was built without
this and keeps room for it, and the change ships in ``lsl_fix`` (see
Functional fixes): bit 63 of the statistics entry and bit 25 of the
object entry stay zero, and the edge unit already marks border cells. The
change is applied as an ECO on the routed base and does the following:

* every update ORs the cell's border mark into bit 63, even when the count
  has saturated, and every fold ORs bit 63 of both entries into the root,
  whichever entry is kept (a 1,200 x 60 cell ticker on the bottom edge
  saturates in its second row and has its only border cells in its 60th);
* the resolver copies bit 63 of a root into bit 25 of its object;
* a new bit ``CONTROL[1]`` (``BORDER_KEEP``) makes the look-ahead lookup give
  level 0 for an object with bit 25 set.

Metal-only revision
-------------------

The metal-only revision ``lsl_metal`` is the base with the approved tuning's
start-up behaviour, made in metal alone on the base's routed layout, so that
wafers held before metal can take it. A core reset sets ``CONTROL[0]``
(``DIM_ENABLE``) to 1, so the limiter protects the panel from the first
frames after power-up, before the firmware has written anything, and ``ID``
reads 0x4C534C02 so that software can tell the revision apart. Everything
else is the base's: registers, reset values, pipeline phases, cells and
their places, pins, outline, clock tree and grid. The base, the border
change, the grade and ``lsl_lp`` keep ``ID`` 0x4C534C01. The RTL is the
released RTL with ``eco/metal.patch`` applied to a copy, as for the border
change.

Logic
~~~~~

``DIM_ENABLE`` is clocked by the configuration registers' gate, which opens
in reset and write cycles, so it sees every reset edge. No flop can be
swapped for one with a set input, so the value comes in through the data
input: D becomes the core's synchronized reset ORed with the old next state.
The two are never 1 together, so an XOR would give the same function, but
with an unknown old value only the OR gives 1 in a four-state simulation.
The reset is the ``clk``-domain reset after ``u_core_reset`` and its test
bypass, never the raw pin or the register port's reset.

The ``ID`` constant differs in bits 0 and 1. At index 0 the base's read
data is 1 on bit 0 and 0 on bit 1 whatever the state, so an XOR with a
decode of index 0, placed ahead of the read data register's input gate,
flips those two bits there and nothing else. The decode is an inverter on
a net that already decodes a non-zero index.

============== ======================= ================================================
new gate       spare                   joins
============== ======================= ================================================
reset term     NOR2x1 and INVx1 (regs) a copy of the core reset and the old next
                                       state, into D of ``u_regs.dim_enable``
index 0        INVx1 (regs)            the existing non-zero index decode
ID bits 0, 1   two XOR2x2 (regs)       read data of the bit and index 0, into the
                                       register's input gate
============== ======================= ================================================

All five come from the register file's group of spares, 8.9 to 22.0 um
from the logic that they join (run R36). ``eco/metal_plan.py`` finds every
net by its function in the base's routed netlist rather than by its name:
the core reset by its truth table over the synchronizer and the test
bypass, since the timing repair may split or invert its gates, and the
decode by its truth table over the address and write registers. A wire
that loses a pin keeps its shapes from V4 up and the wire just below them,
so that no mask above M4 changes. The change adds no flop,
so the scan chains are the base's.

Wiring
~~~~~~

The router reroutes a net whole once it gains a pin, and moves neighbours
and clock trunks when it repairs around a change. Rerouted on M1 to M4, a
net that runs on M5 would lose its upper segments, and the masks from V4 up
would change. So the change is routed in a scratch layout in which every
other net, and the kept wiring of the changed ones, is special wiring that
the router can neither move nor rip, and only the new branches are routed:

* A net that loses a pin loses only the branch that served it, found by
  walking the wire back from the lost pin to the rest of its tree. The old
  next state and the two read data nets lose their only load, so their
  wiring goes and they are routed again to their new gate. Wire on a
  frozen mask stays, and so does the last wire below it, so that its via
  keeps a landing; where a kept wire end loses its via, the via's metal on
  that layer stays as a patch, so the landing keeps the base's shape and
  the minimum area of its layer (on the base of run R37, the M4 landing
  under the second read data net's V4 missed it without).
* A net that gains a pin keeps all its shapes. After its wiring near the new
  pin has been read by layer, a tap is chosen on its own wire: the point of
  an M2 to M4 segment nearest the new pin. The scratch layout opens a gap in
  that held segment and puts a pin of the branch there, and the branch is
  routed from the new pin to it.
* The five nets between the spares and their loads are new and routed whole.

The held nets carry no pins in the scratch layout, since the router checks
access to every connected pin and counts a net's own vias against it. The
router works on M2 to M4 with pin access from M1. Its branches are then
added to the base's DEF, every other net is copied unchanged, and the splice
fails if a kept shape has moved or a new shape lies above M4. The reset is
tapped on the buffer copy of the reset tree with a load nearest the new
gate, so the tree's wider nets gain no pin.

Eleven nets count as rerouted: the five new ones, the reset copy and the
decode, which gain a pin, the three nets that lose their load, and the
spares' tie-low net, which loses eight inputs.

Start and masks
~~~~~~~~~~~~~~~

The revision is only valid on the shipped base. ``runs/base_layout_digest.txt``
holds a digest of every GDS layer of the base's layout and of every cell's
place, fill included, and the revision's build stops when the rebuilt base
differs. The mask list compares the revision's GDS with the base's layer by
layer and fails if a base layer or anything from V4 up differs. It may name
fewer than the seven masks M1 to M4 and V1 to V3.

RTL freeze
----------

The RTL is frozen as of the reset-bypass change that the R05 crossing report
called for (runs R05 and R06). Any later RTL change needs a reason from a
report, a review or a failing test, and the border change is carried as an
ECO (``eco/``), not as a change of the frozen RTL.

Outline: at the freeze of release 1.0 (run R07) the RTL's standard cells
took 5,812 um2 after placement with scan, and the 16 macros 11,605 um2. At
56% starting utilization and about 1.6:1 this gave a die of 223.02 x
140.13 um (31,252 um2), with a core of 220.86 x 137.97 um (30,472 um2),
which every later release keeps. The placed block now measures 57.6%
utilization and the routed block 59.3% (run R36).

Size: synthesis of release 1.9's RTL gives 32,580 cells, 8,867 of them
registers, and the routed block holds 41,565 cells without taps and fill
(run R36). The requirements' 50,000 standard cells was an estimate made
before the RTL existed. ``FEATHER_ROWS`` is 5, the plan's window, which
keeps six live slots of the eight. Seven rows also fit the four gain row
memories, with every slot live, but they need the look-ahead one row earlier
and so a new stream order (see Memories). The frozen RTL therefore refuses 7
at elaboration, and the seven-row window is built from patched copies (see
Seven-row derivative).

Speed grade
-----------

The speed grade ``lsl_fast`` is the block with the core clock at 833.33 ps
(1.2 GHz) at the slow corner. It is built from the same RTL as the base
revision, synthesized and laid out again against its own function-mode
constraints. Function, registers, ports and every other target are the
base's. The grade is a drop-in for the base in the chip, so the outline
(223.02 x 140.13 um), the pins with their layers, places and order, the
macros and their places, the supply grid, the scan stitching and the clock
tree settings are the base's too, but for the leaf drivers below. It does not
carry the border change.

What the period changes
~~~~~~~~~~~~~~~~~~~~~~~

The layout is built again, so the cells, the scan order and the clock tree
differ from the base's, and the grade has timing views of its own. Its clock
insertion is shorter (a mean of 297.3 ps at the slow corner in run R36,
against 310.2 ps in the base), so a chip that takes the grade runs ``clk`` at
1.2 GHz, balances its clock to the grade's insertion and times the ports
with the grade's views. Test patterns come from the grade's own netlist.
The grade's tree hook (``flow/fast_cts_post.tcl``) gives the six leaves
that carry both clock pins of a register file a BUFx24, as the compact
derivative does: with the base's BUFx16f the worst of them read 60.2 ps of
clock slew at TT, against 60 ps, and with BUFx24 the worst clock slew is
54.7 ps (run R38).

The port budgets are shares of the period, so they shrink with it. The
register port keeps its 250 MHz clock and its budget, and shift mode stays at
10 ns:

=================== ======= ================ ================
ports               share   outside (grade)  outside (base)
=================== ======= ================ ================
``vi_*``, ``vo_*``  40%     333.3 ps         376.5 ps
streams             55%     458.3 ps         517.6 ps
test and scan       50%     416.7 ps         470.6 ps
``reg_*``           50%     2,000 ps         2,000 ps
=================== ======= ================ ================

The bounds that follow the core period become 833.33 ps: the paths between
``clk`` and ``reg_clk``, which pass a synchronizer or are qualified by one,
and the paths from ``rst_n``. Every rule of the design that is counted in
cycles stays as it is, so the minimum blanking (see Blanking) is the same
number of cycles and 11% shorter in time. A register access takes the same
number of ``clk`` cycles, and ``reg_ack`` rises on the same ``reg_clk``
edges as in the base (the fifth after ``reg_req`` is sampled, or the sixth
when a synchronizer resolves late, which happens less often at the faster
core clock). Only the core's share of the wait is shorter.

Pipelines
~~~~~~~~~

Every pipeline depth, bypass depth and capture phase of the base holds in
the grade, because the RTL is the same:

=================== =========================================================
unit                depth, bypass and phases (the base's sections give more)
=================== =========================================================
labeler             lookup of the upper label at s3, the raw union-find read
                    used by the decision at s5, table writes two edges after
                    their decision, a bypass of the links of the two previous
                    cycles
statistics          bank read issued in the cycle after ``lab_*``, read at
                    the end of the next, sum and write at the end of the
                    third, a bypass of one for a label that repeats in the
                    next cycle
resolver            a four-cycle fold slot, reads at phases 0 and 1, child
                    captured at phase 2, root at phase 3, root written at
                    phase 1 of the next slot
register readback   a statistics entry read in cycle ``i`` is captured at the
                    end of ``i+2`` and acknowledged in ``i+3``
gain                ``STRENGTH`` copied at the ``vi_fs`` beat, factor formed
                    from the level in cycle 4, product into ``vo_rgb`` in
                    cycle 5, on the pins in cycle 6
edge                Sobel sums and differences in s5, magnitude and threshold
                    in s6, cell completion in s7
=================== =========================================================

The bench case ``phases`` drives the hazards of these phases: ``STRENGTH``
written one edge before the frame-start copy, on it and one edge after it,
the links 8 to 7, 7 to 6 and 6 to 3 in one row at the minimum horizontal
blanking (36 cycles at 64 cell columns), with cells over labels 8 and 6 in
the row below, and a statistics readback after a resolver run of labels that
repeat one, two, three and four cells apart. It runs on the base and on the
grade, at both periods.

Why the pipelines stay
~~~~~~~~~~~~~~~~~~~~~~

Timed with the grade's constraints, the release 1.0 layout (run R07) fails 392
setup endpoints at the slow corner, 389 of them in five families of paths
between registers and at the ports. The plan was to change a pipeline in
each of the five. First the
released RTL was run through synthesis and layout at the grade's period (run R08),
which sizes and buffers every path for the shorter clock, and every family
closed with room to spare:

=================================== ============ ============ ============
family                              release at   R08          R08 worst
                                    833 ps       endpoints    slack
                                    endpoints
=================================== ============ ============ ============
merge queue (flatten union step)    175          0            +47.5 ps
statistics read-modify-write        72           0            +35.0 ps
labeler decision                    58           0            +56.3 ps
gain scaling into ``vo_rgb``        63           0            +38.1 ps
edge (Sobel)                        21           0            +33.4 ps
map streams                         2            0            +23.5 ps
resolver                            1            0            +43.9 ps
=================================== ============ ============ ============

The counts come from the project's family report (``make families``) on
the flow's own extraction, with the grade's constraints and a bound of 0,
and R08's worst is +23.5 ps there, on the output stream. R08's whole
sign-off gave +26.5 ps of setup slack at the slow corner, set by
``m_axis_tready`` into the map writer, and +7.1 ps of hold at the fast
corner. No pipeline change
would raise that figure, since none of them touches the stream ports, and
each would move the phases that the table above fixes. So the grade keeps
the released RTL, and the changes stay unbuilt: a register on the
statistics bank read data with a bypass of two, less logic after the
union-find read in the decision, a single-cycle compare in the flatten's
union step, the gain factor formed a cycle earlier with the multiply split
over two stages, and a third Sobel stage. On the layout of run R36 the
grade signs off with +26.8 ps of setup slack at the slow corner, set by the
statistics read-modify-write (the read data of ``u_stats0`` into the write
data of ``u_stats3``), and +4.4 ps of hold at the fast corner.

Low-power revision
------------------

The low-power revision ``lsl_lp`` is the base with its macro clocks gated.
Function, registers, ports, pins, outline, macro places, the 1.0625 GHz
clock and every other target are the base's, and its power at the bench's
workload run must be at most 90 mW. It is a drop-in for the base, and it
does not carry the border change. Its RTL is the released RTL with the
patch ``lp/rtl.patch``, which make applies to a copy, so the base, the
border change and the grade are built from unchanged sources.

Power
~~~~~

Release 1.0 draws 126.9 mW at the workload run at TT (run R10, the
sign-off's power report of the rebuilt release layout, which equals release
1.0's). The
macros take 113.9 mW of it, and most of that is spent whether or not a
macro is used:

=================================== ======== =====================================
part                                mW       what it is
=================================== ======== =====================================
macro figures of the requirements   49.0     4, 2.5, 3 and 1 mW for each macro,
                                             added to every instance
macro clock pins                    62.8     1.345 pJ on every clock edge, on one
                                             pin of a single-port memory and on
                                             ``rclk`` and ``wclk`` of a register
                                             file, in every cycle
macro leakage                       2.1
clock tree                          4.2
memory wrapper cells                2.7      pin registers, clocked every cycle
other standard cells                6.1      of which ``u_gain`` 1.7, ``u_map_in``
                                             1.4, ``u_front`` 1.2
=================================== ======== =====================================

``make duty`` counts, in the same workload run, the cycles in which each
macro clock pin's select is high (``ce_q`` of a single-port memory,
``ren_q`` for ``rclk``, the write select for ``wclk``). The run has 194,263
cycles, 512 x 64 frames with 6,000 cycles of vertical blanking, and the
selects are sparse:

=================================== ===== ========
macro                               pin   selected
=================================== ===== ========
``u_luma_row0``, ``u_luma_row1``    clk   12.6%, 12.5%
``u_pair_row``                      clk   8.4%
``u_gain_row0`` to ``u_gain_row3``  clk   4.4%, 4.7%, 4.7%, 4.4%
``u_label_row0``, ``u_label_row1``  clk   4.2%, 4.1%
``u_uf_table``                      rclk  1.8%
                                    wclk  0.3%
``u_objects``                       clk   1.0%
``u_remap``                         rclk  1.9%
                                    wclk  0.5%
``u_stats0`` to ``u_stats3``        rclk  0.3%, 0.3%, 0.2%, 0.4%
                                    wclk  0.3%, 0.3%, 0.2%, 0.4%
=================================== ===== ========

A row memory moves 8 or 16 values a word, so it is selected once in eight
to sixteen cycles of a line, and the statistics banks see only persistent
cells, one bank in four. Gated by their selects, the 22 pins draw
2.857 mW x 0.678 = 1.9 mW instead of 62.8, so the revision should draw about
126.9 - 62.8 + 1.9 = 66 mW, less a little for the 550 fF of macro pins that
leave the leaf nets. The goal of 90 mW then holds with room, so the
revision gates the macros and nothing else.

Macro clock gates
~~~~~~~~~~~~~~~~~

Every macro clock pin is driven by a clock gate of its own
(``lsl_macro_clock_gate``) inside the memory wrapper. Its enable is the
wrapper's select register, a flop output with the whole cycle to reach the
gate, and its test enable is ``scan_en``, as for every clock gate of the
base. The macro's own enable pins keep their exact conditions.

================= ===================== =======================================
wrapper           pin                   gate enable
================= ===================== =======================================
single-port       ``clk``               ``ce_q``
register file     ``rclk``              ``ren_q``
register file     ``wclk``              ``wen_q``, or ``write_early`` where the
                                        wrapper has no write register
================= ===================== =======================================

The statistics banks write straight from the adder, one edge after the read,
and their write enable waits for the saturation test at the end of the
block's longest path, so it cannot enable a gate. ``lsl_stats`` drives each
bank's ``write_early`` with an update in stage c to that bank or a resolver
write to that bank, a superset of the write enable made from registers
alone. A saturated entry clocks ``wclk`` without a write. A register file
has two gates because an update reads at one edge and writes at the next:
one gate for both pins would miss the write of a run's last cell.

A macro that is not selected is not clocked and holds its read output, as
the macro models do when the select is low, so every read returns the same
data in the same cycle as in the base (see Memories). In shift mode
``scan_en`` opens every gate, so the macros see the test clock as in the
base.

Each gate is an ``ICGx8DC``, which drives the 25 fF pin alone (about 42 ps
of slew at the slow corner). A gate behind the register leaf would clock its
macro a gate delay after the wrapper's flops, which costs the labeler
decision its setup margin and the macro inputs their hold. So the layout
takes each gate's clock input off the clock net before the tree is built
and puts the gate 3.5 um outside the macro edge, level with its clock pin.
After the tree it clocks the gate from the net that drives the leaf buffer
of the nearest flop of its own wrapper, so that the gate stands in for a
leaf buffer. Each gate gets a buffer of its own, a copy of the net's
driver fed from the same net above, placed at the gate and sized so that
its macro pin is clocked as close as can be to the mean of its wrapper's
flops. A copy shared by the gates of several wrappers could not match every
wrapper's flops. The tree that the builder balanced for the registers then
keeps its loads. On the routed layout of run R36 every macro clock pin is
clocked within -5.5 to +13.0 ps of the mean of its wrapper's flops at every
corner (the base: +0.3 to +23.0 ps), with at most 27.3 ps of slew at TT
(the base: 48.2 ps).

The wrappers' pin registers stay on the free clock. Together with the
gates they draw 2.3 mW in run R36, and gating them would need instantiated
gates in the same clock plan for at most about 2 mW, which the goal does not
ask for.

Figures
~~~~~~~

============================ ============ ============
figure                       base (R36)   lsl_lp (R36)
============================ ============ ============
power at the workload run    124.4 mW     63.5 mW
macros                       113.9 mW     53.0 mW
macro clock pins             62.8 mW      2.0 mW
standard cells               10.5 mW      10.5 mW
clock tree                   3.3 mW       3.1 mW
static drop, ``VDD``         2.18%        0.89%
static drop, ``VSS``         2.12%        0.88%
clock slew at TT             55.6 ps      29.0 ps
macro clock pins gated       0 of 22      22 of 22
register bits gated          29.7%        29.7%
============================ ============ ============

Power and static drop are given at SS (0.63 V, 100 C), here and in the
sections below. All figures are estimates, because the macros' power and
timing rest on typical-only views.

Compact derivative
------------------

The compact derivative ``lsl_compact`` is the base's netlist in a smaller
die, for a chip whose floorplan has a smaller slot for the block. RTL,
netlist, function, registers, ports, clocks, modes and constraints are the
base's, and so are the pin edges and the order of the pins along each edge.
Every limit of the base holds but the die, which must be at most 26,560 um2
(about 85% of release 1.0's 31,252 um2) in a rectangle of 1.4:1 to 2.0:1.
The chip gets a new abstract, with the same pins at new positions.

Outline
~~~~~~~

The macro band sets the width. Its columns are 142.12 um wide together, and
five streets of at least 15 um make 217.1 um, so a narrower die would need
another arrangement of the macros. The derivative keeps the band and the
base's core width of 220.86 um (4,090 sites), with the same 15.71 um streets.
The band also sets most of the height: the deepest columns (S5) end 84.14 um
below the core's top, and their halo 86.14 um below.

The base's rows outside the macros and their 2 um halos, measured on its
placed layout of release 1.3 (run R16), when the outline was derived, are:

=============================== ========== ============ ========
region                          rows       cells placed density
=============================== ========== ============ ========
streets S1 to S5                4,993 um2  2,208 um2    44.2%
pockets under S3 and S4         343 um2    131 um2      38.3%
south band, 51.8 um deep        11,412 um2 3,485 um2    30.5%
all rows                        16,748 um2 5,824 um2    34.8%
=============================== ========== ============ ========

The south band is the slack, so the whole cut falls on it, as a full-width
strip. A die of at most 26,560 um2 at the base's width of 223.02 um is at
most 119.09 um tall, which leaves a core of at most 116.93 um. On the row
pitch of 0.27 um that is 433 rows, a core of 220.86 x 116.91 um and a die of
223.02 x 119.07 um (26,555 um2, 1.87:1); 434 rows would give 26,615 um2. The
south band shrinks from 51.8 to 30.8 um, and its rows from 11,412 to
6,771 um2, so the rows outside the macros come to 12,107 um2 and the same
cells fill 48% of them at placement. The strip that is cut, the lowest
21.06 um of the base's core, holds 893 um2 of its placed cells, only 149 um2
of them at the near-empty west and east ends (within 40 um of the die's
edges). The rest are the pixel path, the register port and the test logic
along the bottom edge, and they move up among the other cells.

The derivative's flow settings (``flow/compact.mk``) give the outline. The
base's floorplan, pin, grid, spare and tree scripts run unchanged, because
they place everything from the core's edges and find the macros by name.
After the base's tree steps the derivative's own hook
(``flow/compact_cts_post.tcl``) makes BUFx24 of each leaf driver that
carries both clock pins of a register file (six leaves). With BUFx16f, as
in the base, the worst of them read 60.5 ps of clock slew at TT in the
compact outline, against 60 ps, while no leaf with one macro pin passed
38 ps (run R37); with BUFx24 the worst clock slew is 49.0 ps (run R38).
The same leaves are the base's worst, at up to 57.4 ps (run R38), and the
grade gives them a BUFx24 too (Speed grade).

Places
~~~~~~

The pins keep their edges and their order along each edge. The video pins
stay in the south band, spread from 4 um above the core's bottom to 4 um
below the band (22.8 um for 63 pins on each side), because the macro columns
stand next to the west and east edges with no rows beside them. The stream
pins stay over S3 and S4, and the register port east of the centre, next to
the clock.

``u_objects`` stands 8.54 um below the band's halo instead of the base's
8.0 um. The grid counts from the core's bottom and the band from its top, so
in the shorter core the M6 strap pair that reaches M9 through stacked vias
ran 0.16 um below the table, and the table's VSS reached M9 only through the
strap at its top edge, which lies next to an M8 strap and has no stack. The
first sign-off of the derivative read 8.43% of static drop at the table
(run R17).
Two rows lower, the stacked pair crosses its bottom edge as in the base, and
the worst drop is 2.25% (run R36). The setting is ``LSL_OBJECTS_DROP``.

The placement density target stays at 0.60. The first placement's density
map (run R17) showed the streets near that target and the south band below it, and
its trial global route overflowed on 2 gcell edges, which the router
cleared; a higher target would pack the pixel path tighter where the
congestion map already runs hottest. The macro pin edges showed no
congestion of their own, so no cells are padded there.

Hold is repaired with the base's margin of 25 ps (``HOLD_SLACK_MARGIN``),
which this outline needed first: its ``scan_in`` wires run side by side,
and extracted hold at FF came out up to 17 ps below the flow's estimate at
the ``scan_in[12]`` chain head (run R36).

Figures
~~~~~~~

=========================== ====================== ======================
figure                      base (R36)             lsl_compact (R36)
=========================== ====================== ======================
die                         223.02 x 140.13 um,    223.02 x 119.07 um,
                            31,252 um2             26,555 um2
utilization placed, routed  57.6%, 59.3%           67.9%, 71.0%
rows, streets               43.0%, 52.4%           49.1%, 62.2%
rows, pockets               42.9%, 45.6%           38.9%, 42.4%
rows, south band            31.2%, 32.3%           47.9%, 51.5%
setup at SS                 +31.0 ps               +39.4 ps
hold at FF                  +7.1 ps                +9.0 ps
labeler decision at SS      +37.2 ps               +48.0 ps
hold at macro inputs, FF    +16.8 ps               +20.4 ps
clock skew, port skew       31.6 ps, 20.6 ps       37.5 ps, 26.0 ps
clock slew at TT            55.6 ps                57.6 ps
static drop, VDD and VSS    2.18%, 2.12%           2.25%, 2.19%
power at the workload run   124.4 mW               124.5 mW
=========================== ====================== ======================

The row densities are placed, then routed (with the tree, repair and tap
cells, without fill). The labeler decision and the hold at the macro inputs
are the router's extraction (``scripts/macro_clock_report.tcl`` on each
routed database). The worst drop by region is 14.2 mV in the streets and
13.6 mV at the macros, both on ``VDD``, 5.3 mV in the south band on ``VSS``
and 2.0 mV in the pockets. The grid needs no added strap. The clock slew
leaves 2.4 ps to its limit, at a pin register of ``u_luma_row0``'s
wrapper. All figures are estimates, for the same reason as the base's.

Seven-row derivative
--------------------

The seven-row derivative ``lsl_f7`` feathers the attenuation over seven
cell rows instead of five, for a chip that wants a wider dimmed edge around
larger logos. It keeps the sixteen memories, the pins, the outline and the
pixel latency of the base, and it is a drop-in for the base. Its RTL,
model and bench are the released files with ``f7/rtl.patch``, ``f7/model.patch`` and
``f7/bench.patch`` applied to copies (``make f7-rtl``, no offset or fuzz
allowed), so every released file, netlist and layout digest stays as it is.
It does not carry the border change. ``ID`` reads 0x4C534C01 as in the base,
because the derivative's bench is the released bench patched for the
four-row lead alone, and that bench checks the value. Software therefore
cannot tell the derivative from the base by ``ID``.

Window
~~~~~~

The requirements vary only the window's height, so the columns stay at five
and the window is rows ``p-3`` to ``p+3`` by columns ``c-2`` to ``c+2``::

    V[c'] = sum of level(p+i, c') for i = -3..3
    S     = sum of V[c+j] for j = -2..2
    A     = (S * 469) >> 14                   (0 to 15)

``S`` sums 35 levels and is at most 525, so it takes 10 bits.
``(S*469) >> 14`` equals ``S/35`` rounded down for every ``S`` up to 525 (the first
difference is at 559). The rules for rows outside the picture and for
incomplete slots are the base's. The five-column pipeline stays, with
fourteen landing words (the current and the next word of each window row)
instead of ten. Pixel latency stays at 6 cycles and throughput at 2 pixels
per cycle.

Slots
~~~~~

Row ``k`` still uses slot ``k mod 8``, half ``k mod 2`` of gain row memory
``(k mod 8)/2``. The seven window rows and the row being filled are now all
eight slots, and row ``p+4`` is filled into the slot of row ``p-4``. Window row
``i`` (``i = 0`` for row ``p-3`` up to ``i = 6`` for row ``p+3``) reads the
next word of its slot at phase ``i`` of every 16-column group. Seven
consecutive rows take seven different slots, so a memory holds at most two
window rows and serves at most two reads in each group, at two different phases. The
memory that holds the slot being filled holds exactly one window row. The
fill writes one word every 16 cells from a one-word buffer, and the buffer
waits for a cycle in which its memory is not read, so reads come first.

The hazard is the first write of row ``p+4`` against the last use of row
``p-4`` in the same slot. The RTL orders them as follows:

#. Row ``p-4`` is last read by pixel row ``p-1``, in line ``2p-1``, at phase
   0 of each group. A read lands in its row's word buffer three cycles after
   it is issued (address register, macro, output register).
#. In the horizontal blanking after line ``2p-1`` the feather fetches the
   first two words of rows ``p-3`` to ``p+3`` for line ``2p``, one read per
   memory and cycle, lowest window row first. That takes four cycles and
   lands three cycles later. The slot of row ``p-4`` is not among them.
#. The gain unit takes look-ahead row ``k`` only while ``k <= p + 4``, with
   ``p`` from the current line number, which turns with the first beat of
   line ``2p`` in the port register. Row ``p+4`` is therefore taken no
   earlier than that beat. Its first record tags the slot with the new row
   and clears the slot's complete bit, so no later fetch can take the old
   row from it.
#. The first word of row ``p+4`` goes to the buffer after its sixteenth
   cell (or the row's last cell in a narrower frame) and is written in the
   next cycle in which its memory is not read.

So the first write comes at least 16 cycles after the first beat of line
``2p``. By then the last read of row ``p-4`` landed at least a whole
horizontal blanking earlier, and the blanking fetch for line ``2p`` has
landed too.

The table below is a line boundary of the streams case, traced in a
simulation of that case on a copy of the derivative's RTL with display
statements added (the bench's own run has none). The frame is the fourth of
the six 64-pixel frames after the core reset (``C = 32``, horizontal
blanking 52 cycles), and the boundary is from line 9 to line 10, so ``p =
5`` and row 9 is filled into slot 1 of ``u_gain_row0``, which held row 1.
Cycles count from the one in which the last beat of line 9 is in the port
register:

====== ====================================================================
cycle  event
====== ====================================================================
-1     last read of row 1 (slot 1), at phase 0 of line 9's last group
0      last beat of line 9 in the port register
1, 2   line end seen. First, then second words of rows 2, 4, 6 and 8 from
       ``u_gain_row1``, ``u_gain_row2``, ``u_gain_row3`` and ``u_gain_row0``.
       The read of row 1 lands at cycle 2.
3, 4   first, then second words of rows 3, 5 and 7 from ``u_gain_row1`` to
       ``u_gain_row3``, while ``u_gain_row0`` is idle
4 to 7 the fetched words land, three cycles after their reads
53     first beat of line 10. The line number is 10, and the gain unit now
       takes rows up to 9.
54     the map reader's drop limit follows, one cycle later
60     the first cell of row 4 completes and takes its record. The records
       of row 4 hold the remap port for their lookups until cycle 84.
66     the first beat of row 9 is taken from the stream, once the last
       beats of row 4's completion records have left the pin buffer
84     last beat of line 10 in the port register
85     first remap lookup of row 9
92     first level of row 9 taken by the gain unit. Slot 1 is tagged as
       row 9 and its complete bit cleared.
108    first word of row 9 written into slot 1, at once, since nothing
       reads in blanking
====== ====================================================================

At 64 pixels a whole completion row fits in the eight beats that the block
holds ahead, so row 9 enters as soon as the records of row 4 leave, and the
source does not slow it down. It still waits for the remap port, which
serves completion records first, and those of row 4 take it for the whole of
line 10. Row ``p+4`` is therefore written from the horizontal blanking after
line ``2p``, seven cycles after that line's end is seen, and not from the
first beat of line ``2p`` that the gain unit's limit allows. In wider
frames the completion row arrives while its cells complete, so row ``p+4``
starts no earlier. The limit itself is what holds the row only where a whole
completion row is looked up before its line starts, which needs rows of at
most eight cells. No bench frame is that narrow, so that case rests on the
reading of the RTL above and was not simulated.

Stream order
~~~~~~~~~~~~

Row ``p+3`` must be complete before line ``2p``, so the look-ahead pass
runs four rows ahead, one more than in the base:

========== ======= ========================== =================================
pass       tdest   rows                       use
========== ======= ========================== =================================
look-ahead 0       row ``r+4`` during line    levels for the gain rows; rows 0
                   ``2r+1``                   to 3 in the vertical blanking
                                              before the frame
completion 1       row ``r`` during line      as in the base
                   ``2r+2``
========== ======= ========================== =================================

The stream order for a frame of ``R`` cell rows is::

    LA0 LA1 LA2 LA3 | LA4 C0 LA5 C1 ... LA(R-1) C(R-5) | C(R-4) ... C(R-1)

and for a frame of four rows ``LA0 LA1 LA2 LA3 | C0 C1 C2 C3``, with ``C0``
right after ``LA3``. ``tuser`` marks the first beat of ``LA0`` and of
``C0``, and the pass-order check follows this order. For frames of more
than four rows the base's order is an order error here, and this one is an
error in the base.

A look-ahead row ``k`` is written into its slot only while ``k <= p + 4``
(rows 0 to 3 before line 0). The map reader's own limit for rows that it
drops while the remap table is not valid moves with it, to rows 0 to 3
before line 0 and ``p + 4`` after. Left at ``p + 3``, a dropped row ``p+4``
would wait until line ``2p+2`` and hold completion row ``p``, which follows
it in the stream, back past its cells.

Vertical blanking
~~~~~~~~~~~~~~~~~

Look-ahead records are looked up one a cycle, so each look-ahead row in the
vertical blanking costs ``C`` cycles, and the fourth row adds a whole row to
the base's bound::

    VBLANK >= 5*C + 9*N + 13*K + 9*ceil(N/4) + 400

with ``N`` labels and ``K`` roots in the frame. At full width (``C =
1920``) with 512 labels, all of them roots, this is 22,416 cycles, well
within the 45 blank lines of a 2160-line frame (about 99,000 cycles).
Shorter blanking is handled as in the base: the resolver is abandoned, and
look-ahead rows that come late leave their rows undimmed.

Size change
~~~~~~~~~~~

The derivative keeps the base's rule that no window row is taken once a
size change is seen, and clears no slot of its own. By the end of line 0 of
a new width the look-ahead has written rows 0 to 3 of the old map, so
line 0 is the only line of that frame that is dimmed, and it is feathered
from those four rows with the derivative's divider: cell column ``c`` gets
``A = (S*469) >> 14``, where ``S`` sums the old levels of rows 0 to 3 over
the old columns ``c-2`` to ``c+2`` that lie inside the old width. Every
other rule of Errors is the base's.

Checks
~~~~~~

The derivative's bench is the locked bench patched for the four-row lead and
nothing else, run with the cases that the patched model writes into its own
folder. It has the base's twelve runs, which took 41.3 s together in its
sign-off (run R36), 1.3 s over the 40 s that a configuration's runs may
take:

=========================== ===================================================
run                         what it checks for the derivative
=========================== ===================================================
every run                   the output against the model at seven rows, with
                            the new divider and stream order
``test=streams``            after its 128-pixel frames, a core reset and six
                            64-pixel frames, which bring the look-ahead as early
                            as the block takes it (Slots, above)
``test=vblank``             the blanking sweep at 64 pixels, then four frames of
                            3840 x 32 pixels, the last after exactly the bound
                            (10,115 cycles for its labels), which must be
                            dimmed as the model dims it
``test=resets``             resets and size changes, with line 0 after a width
                            change feathered from the old rows 0 to 3
``test=recovery``           the base's groups (Functional fixes, Bench) at seven
                            rows and in the derivative's stream order
model self-test             the divider for every ``S`` up to 525, and the bound
                            at full width with a full label table against 45
                            blank lines at the minimum horizontal blanking
                            (22,416 of 86,760 cycles)
=========================== ===================================================

The bench's frames are narrow (64 and 128 pixels, and 3840 pixels only in
the vblank case, with 32 lines and few labels). The full-width check of the
bound is therefore that case's last frame together with the model's
arithmetic for a full label table, and no run has a full-size frame. The
vblank case leaves the size change's frame out of its blanking rule,
because that frame's line 0 takes the old map's levels.

The sign-off runs every bench from the project's root, and the locked bench
reads ``tests/cases/NAME`` from where it runs, so the derivative's
configuration names each run by its path into the derivative's cases
(``+test=../../build/f7/src/tests/cases/workload`` and so on). A first
sign-off run without that compared the derivative with the base's cases and
failed eight of the eleven runs (run R28). The derivative's coverage and
mutant figures are those of its sign-off (run R36).

Size and layout
~~~~~~~~~~~~~~~

The derivative's synthesis gives 33,736 cells against the base's 32,580
(the sign-offs' counts, run R36), 1,156 more, which is the derivative's
planned size. The feather's registers grow from 867 to 1,148, mostly the
four extra landing words. The synthesized netlist is flat, so the other 875
new cells were not counted by unit. They belong to the feather's column sums,
read arbitration and divider, since the rest of the change alters
constants and one clear term.

The derivative keeps the base's outline, pins, floorplan, macro places,
power grid and tree plan (``flow/f7.mk`` includes the base's settings and
changes only the netlist). Placement takes its 36,524 standard cells (the
base's 35,374, both without taps, fill and macros):

========================== ================ ================
figure                     base             ``lsl_f7``
========================== ================ ================
cells at synthesis         32,580           33,736
cells placed               35,374           36,524
cells routed               41,565           43,391
utilization placed         57.6%            58.2%
utilization routed         59.3%            60.1%
trial route at placement   5 tracks over    none over
placed setup slack, ideal  +16.2 ps         +5.9 ps
routed setup slack (SS)    +31.0 ps         +49.1 ps
routed hold slack (FF)     +7.1 ps          +0.4 ps
labeler decision (SS)      +37.2 ps         +61.5 ps
macro input hold (FF)      +16.8 ps         +14.5 ps
power (estimate)           124.4 mW         124.8 mW
========================== ================ ================

Every figure is from the layouts of run R36: the routed ones from each
sign-off, the placed ones from ``flow/report_place.tcl`` on each placed
database, and the labeler decision and macro input hold from
``scripts/macro_clock_report.tcl`` on the routed databases with the
router's extraction.
Starting utilization rises with the cells in the same outline, from 56%
for the base's first synthesis to about 57% for the derivative's (the
synthesized areas in run R36, 16,228.4 and 16,408.1 um2 with macros, differ
by 1.1%).

The landing words and column sums sit at S5's mouth, between the four gain
row memories, where the streets already bind. The first placement's
density map (run R29) shows S5 itself no denser than in the base, its upper half
still sparse, while the new cells spread into the south band below S5 and
S4, and the congestion map shows the same vertical bands out of S5's mouth
as the base with slightly more demand at the mouth. In run R36 the trial
global route at placement ends with no track over (the base: 5 tracks on 5
edges), and the routed layout has no violation. No padding or region was
needed, so the derivative's layout settings are the base's. The labeler
decision has 24.3 ps more slack than the base's, and the hold at the macro
inputs 2.3 ps less.

Functional fixes
----------------

``lsl_fix`` is the revision that ships. It is the border change with the
metal-only revision's start-up behaviour: a core reset sets ``DIM_ENABLE``
to 1, and ``ID`` reads 0x4C534C03. It is made as a late change on the
border change's routed database, so its outline, pins, macros and their
places, clock tree and supply grid are the border change's. Everything
else is the border change's too, including the rules for size changes and
the map stream, which hold for every revision.

Registers
~~~~~~~~~

====== ========= ===================== ========== ==============================
index  register  field                 reset      meaning
====== ========= ===================== ========== ==============================
0x00   ID        identification        4C534C03   ``lsl_fix``
0x01   CONTROL   [0] ``DIM_ENABLE``    1          set by a core reset, as in
                                                  ``lsl_metal``
0x01   CONTROL   [1] ``BORDER_KEEP``   0          as in the border change
====== ========= ===================== ========== ==============================

A register-port reset alone leaves ``CONTROL`` as it was, and the
frame-start copy of ``DIM_ENABLE`` still resets to 0, as in ``lsl_metal``
(see Resets). The chip must write ``CONTROL`` as 3 to get the border
behaviour. Every other register is the border change's. The interface
specification (Registers) gives ``ID`` and the reset of ``DIM_ENABLE`` for
every revision.

Sources
~~~~~~~

The released files and the border change's patches stay byte for byte.
``make fix-rtl`` copies the RTL, bench, model and cases into
``build/fix/src`` and applies ``eco/border.patch`` and ``eco/bench.patch``,
then ``eco/fix.patch`` (the start-up and ``ID`` in the register file),
``eco/fix_model.patch`` (the model's ``CONTROL`` reset and ``ID``) and
``eco/fix_bench.patch`` (the bench's ``ID`` check), with no offset or fuzz
allowed. The start-up is a patch of its own because ``eco/metal.patch``
overlaps the border change's lines in the register file and cannot be
applied after it. The model copy then writes every case of the border
change again, the ``phases`` case and ``recovery`` into the copy's own
cases, and ``make fix-case-diff`` names, frame by frame, every case whose
inputs or expected output differ from the border change's.

Bench
~~~~~

The revision's bench is the border change's bench with its ``ID`` check
moved to 0x4C534C03. It has twelve runs, the border change's eleven and
``test=recovery``. They took 49.9 s together in the sign-off of run R36,
beside other runs on the machine (the base's twelve took 30.1 s there), so
they are over the 40 s that keep the gate-level and mutant runs short,
which the sign-off notes without failing.

``recovery`` holds the size-change, cut-completion and pass-permit groups
in one run of 255 frames (about 24 s). It is in the bench of every
configuration but ``lsl_metal``, whose bench already has the sign-off's
twelve runs, and the trial top. Each configuration's model copy writes its
own, and ``lsl_fix``'s begins with a start-up group of 28 frames, which
moves every group below by 28. The bench copies of ``lsl_fix`` (283 frames)
and ``lsl_f7`` (260) hold up to 512 frames, the locked bench 256. The cut completions run from power-up, and
every later group begins with a core reset, so that no group meets
another's size. Each group can be written alone with its writer's
``--group``, and each but the bound groups was seen to fail before its fix
(runs R35, R37 and R38).

The bench's own source makes no first beat of a pass without ``tuser`` or
with tdest 1, and sends every pass as soon as the map that it carries is
whole. The bench files of every configuration therefore include
``tb/lsl_stream_faults.sv``, which stands beside the testbench under the
bench's top ``lsl_bench`` and reads the case's ``faults.hex``, if there is
one. For each listed frame it either forces the sideband of the first
stream beat, after holding that beat back until the map output of the frame
before is complete (``head_lost``), or holds the first beat back until a
given number of cycles after the frame's own start and then sends the pass
whole, so that every later pass is late too (``late_first``).

====================== ======= ===============================================
group                  frames  what
====================== ======= ===============================================
``startup``            --      ``lsl_fix`` only, its frames 0 to 27: ``ID`` and
                               ``CONTROL`` after power-up, dimming with no
                               register write after power-up and after a core
                               reset alone, a register-port reset alone
``completion_cut``     0-39    vertical blanking swept from ``C + 4`` to
                               ``C + 18`` at 80 x 12 and 256 x 16 pixels
``bound_64``,          40-54   frames at exactly the horizontal blanking bound
``bound_256``,                 at 64, 256 and 3840 pixels, with the ``phases``
``bound_3840``                 link chain in the last five cell rows
``old_levels``         55-67   line 0 after 256 to 64 and 64 to 256 pixels,
                               nothing dimmed from line 1
``taller_map``         68-77   128 x 20 frames, then 22 and 36 lines: the last
                               processed row completes with the map
``height_change``      78-86   256 pixels, 16 to 18 lines and back, with
                               ``STATE``, ``STATUS`` and ``FRAME_SIZE`` read
                               after each change
``wider_map``          87-93   a 64 x 32 map read by 3840 x 16 frames
``narrower_map``       94-100  a 2048-pixel map read by 64-pixel frames
``stale_word``         101-111 160 x 22 frames, then 208-pixel frames: no level
                               of an earlier wider frame in a frame without a
                               valid map
``reset_stream``       112-118 a core reset while a 1024 x 72 map arrives, then
                               256 x 16 frames
``reset_stream_ended`` 119-125 the same with 1024 x 70 frames, whose map ends
                               within the second frame after the reset
``startup``,           126-143 junk in the first frame after a core reset, and a
``startup_broken``             first pass broken by an order error while its
                               row 0 waits for a permit
``order_hold``         144-153 an order error in the last completion row of a
                               pass that no frame uses
``last_row``           154-160 3840 x 16 frames at exactly the blanking bounds,
                               whose second frame after a reset takes the first
                               frame's pass
``late_768``,          161-186 768 x 134 to 768 x 18 and 256 x 38 to 112 x 10
``late_112``                   pixels, blanking an eighth above the bounds
``stale_64``,          187-216 3840 x 32 pixels with logos, then 64 and 256
``stale_256``                  pixels wide
``shorter``            217-225 1024 x 216 to 1024 x 72 pixels
``old_shorter``        226-235 3840 x 16 to 96 x 24 pixels, blanking an eighth
                               above the bounds and ``STATUS`` read after every
                               new frame: the old map's last completion rows
                               arrive after the second new frame's completion
                               (``lsl_f7``: ``old_taller``, 3840 x 32 to
                               128 x 16, 15 frames, where the old map's
                               look-ahead rows beyond the new height arrive
                               then)
``head_lost``          236-243 192 x 26 frames with logos; the pass made from
                               the fourth frame's map begins without
                               ``tuser`` and the one from the sixth frame's
                               map with tdest 1, each in the blanking with the
                               map valid, and the next frame is dimmed from
                               the following pass
``late_first``         244-254 a core reset, one 2560 x 32 frame with logos
                               (``lsl_f7``: 2688 x 32), whose own stream
                               carries a whole map in its order from 100
                               cycles after its start, then 128 x 16 frames
                               with logos, horizontal blanking 4 cycles and
                               vertical an eighth plus 50 cycles above the
                               bounds; the first frame's map is offered in
                               the third frame's vertical blanking and
                               discarded through the next frames, its
                               look-ahead row 8 in a later vertical blanking;
                               ``STATUS`` is read before it is cleared, and
                               the last two frames use the maps of the frames
                               before them
====================== ======= ===============================================

``recovery`` compares line 0 after a width change only where no
``CONTROL`` write fell in the frame before (Errors). The case writer leaves
the pixels of such a frame uncompared, which in ``lsl_fix``'s copy is the
first frame after its start-up group. The case writer takes a frame's
default vertical blanking from the frame's own width, which is short of
the bound before the first frame of a narrower size (Blanking), so ``old_levels`` gives that frame the old
width's blanking itself. Coverage and mutants run on the revision as on the
base.

ECO
~~~

The change is made on the border change's routed database with the border
change's method. The fan-in cones of the changed registers are copied in
from a synthesis of the patched RTL, and new gates take spare cells within
25 um. Spare gates that already carry border logic are left alone, so the
revision takes only the spares that the border change left free, and the
cone copy reuses the border logic on spares instead of copying it again
(``make fix-spares`` lists every spare's state before the run). Every
changed register gets a copied cone, and start gates keep their functions.
New cells and buffers are sized and added by a timing repair that may touch
nothing of the start layout, and the changed nets are routed
incrementally. The ``[frozen]`` table holds the ports, pins, pin order,
outline and clock tree to the border change's final layout, and V7 to M9 as
the grid's own layers, and at most 200 existing cells may move or be
resized:

=============================== ===================== ======================
figure (sign-off, run R38)      border change         ``lsl_fix``
=============================== ===================== ======================
setup at SS, hold at FF         +25.7 ps, +13.1 ps    +34.0 ps, +13.0 ps
cells added, removed            --                    613 (243 of the
                                                      patch, 370 of the
                                                      repair), 233
existing cells moved, resized   --                    0, 0
spares used                     --                    0
nets rerouted                   --                    1,327
static drop at SS, VDD, VSS     2.18%, 2.12%          2.18%, 2.12%
clock slew at TT                57.44 ps              57.44 ps
=============================== ===================== ======================

Trial top
---------

``lsl_top`` is the block as a chip would take it: one instance ``u_lsl`` of
the released ``lsl``, hardened and read through its hand-off views (abstract,
GDS and the three timing models), inside a shell of registers that stands in
for the chip's neighbouring units. It is a test vehicle for the hand-off, not
a product. Its outline has no target and its figures are reported beside the
block's. ``u_lsl`` keeps its RTL and its default feather height; the top sets
no parameter.

Ports
~~~~~

The top has the block's ports, with the same names, widths and meaning, on
the same edges as the block's, plus two scan chains of its own.

=================================== ======= ====================================
ports                               edge    into the block
=================================== ======= ====================================
``vi_*``                            west    one ``clk`` register stage
``vo_*``                            east    one ``clk`` register stage
``s_axis_*``, ``m_axis_*``          north   a register slice each, in ``clk``
``reg_*`` except ``reg_clk``        south   one ``reg_clk`` register stage
``clk``, ``reg_clk``                south   the clock tree
``rst_n``, ``reg_rst_n``            south   straight, and the shell's own
                                            reset synchronizers
``scan_en``, ``test_mode``          south   straight, and the shell's flops
``scan_in[15:0]``                   south   straight to the block's chains
``scan_out[15:0]``                  south   straight from the block's chains
``scan_in[16]``, ``scan_out[16]``   south   the shell's ``clk`` chain
``scan_in[17]``, ``scan_out[17]``   south   the shell's ``reg_clk`` chain
=================================== ======= ====================================

Shell
~~~~~

Every input of the video, stream and register-port interfaces is
registered once before it reaches ``u_lsl``, and every output once before
it reaches the top's pin, in that interface's clock. The shell changes no
value and drops, adds or reorders no transfer.

Video. ``vi_valid``, ``vi_fs``, ``vi_ls`` and ``vi_rgb`` are registered
together, and so are ``vo_valid``, ``vo_fs``, ``vo_ls`` and ``vo_rgb``. The
video path has no handshake, so the top passes 2 pixels per cycle with the
block's latency plus two cycles: a ``vo_fs`` beat leaves the top's pins
exactly 8 cycles after its ``vi_fs`` beat entered them (the block's own limit
of 6 cycles stays on the block).

Streams. Each AXI4-Stream interface passes through a register slice with
two entries, a main register and a skid register, so that ``tvalid`` and
``tdata`` leave the slice from a register and ``tready`` toward the source
is a register too (high while the skid register is empty). A beat that
arrives in a cycle where the main register cannot pass its beat on goes into
the skid register, and ``tready`` falls in the next cycle. The slice passes
one beat per cycle while its sink is ready, and adds one cycle of latency.
The input slice sits between the top's ``s_axis_*`` and the block's, and
carries ``tdata``, ``tlast``, ``tuser`` and ``tdest``; the output slice sits
between the block's ``m_axis_*`` and the top's, and carries ``tdata``,
``tlast`` and ``tuser``. ``s_axis_tready`` at the top therefore no longer
depends on ``s_axis_tdest`` in the same cycle.

Register port. ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are
registered in ``reg_clk`` on their way in, and ``reg_ack`` and
``reg_rdata`` on their way out, with no enable. The four-phase handshake is
unchanged at the top's pins, but each of its edges passes two more
registers, one on the way in and one on the way out. Counted from the edge
on which the top samples ``reg_req`` high, ``reg_ack`` rises on the seventh
edge (the eighth when a synchronizer resolves late), and it falls on the
third edge after ``reg_req`` is sampled low, so an access takes four
``reg_clk`` cycles more than at the block. The core-reset race of the
interface specification moves with it: a core reset asserted before the
fourth edge after the top's sampling edge cancels the acknowledge and the
request is served after the reset, and one asserted after the fifth lets the
access complete. ``reg_rdata`` is registered in the same cycle as
``reg_ack``, so it holds the read data whenever ``reg_ack`` is high at the
top's pins.

Resets
~~~~~~

``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode`` and the block's 16
chains go straight from the top's pins to ``u_lsl``, which resets as the
Resets section describes. The shell has its own reset synchronizer in each
domain (``rst_n`` for ``clk``, ``reg_rst_n`` for ``reg_clk``), asserted
asynchronously, released on the second clock edge after the pin rises, and
bypassed in ``test_mode``, as the block's are. The shell's other flip-flops
use the synchronized reset synchronously.

No port of the top may accept or offer a transfer while the logic behind it
is in reset. ``s_axis_tready``, ``m_axis_tvalid`` and ``vo_valid`` are gated
with the ``clk`` domain's synchronized reset, and ``reg_ack`` with the
``reg_clk`` domain's. Each of these four pins therefore falls as soon as its
reset pin falls, without waiting for a clock edge, and stays low until the
shell's synchronizer releases. Only the two slices hold state, so only they
are cleared by the reset: their valid and ready registers, and the
``tlast``, ``tuser`` and ``tdest`` bits of their main registers, so that these
are never unknown at a pin with or without a valid beat. The video and register-port stages have no reset,
because they copy their inputs in every cycle and the block holds its own
outputs low while it is in reset. ``vo_fs``, ``vo_ls`` and ``vo_rgb`` are
not gated, so for two edges after ``rst_n`` falls they can still show the
last beat while ``vo_valid`` is already low.

A core reset alone clears both slices (a beat held in a slice is dropped, as
the block drops the beats in its own FIFOs), while the register port's
stages run on. The input slice offers no beat to the block from the first
``clk`` edge after ``rst_n`` falls to the end of the first cycle after the
reset ends, so ``u_lsl``'s ``s_axis_tvalid`` is low throughout. Note that a
beat kept across the reset would change no pin of the top. It would carry
no ``tuser``, and after its own reset the block discards every beat before
the first frame start (Map streams), so this rule can be seen only at the
block's port. The shell's RTL therefore states it as a concurrent assertion
at that port, ``slice_empty_after_reset``: after any ``clk`` edge that sees
the core reset, ``u_lsl``'s ``s_axis_tvalid`` is low in the next cycle. Every
bench run checks it, and synthesis passes over it. A register-port reset alone drops ``reg_ack`` at the top's
pin while the video and stream paths run on. The shell and the block each
release their domain on the second edge after the reset pin rises. If the
shell comes out a cycle before the block, the input slice holds what it has
taken until the block is ready. A transfer offered in the first cycle after
the reset ends is taken as soon as ``s_axis_tready`` is high, and a request
raised then is served. A video beat that enters the top's pins in the first
cycle after ``rst_n`` rises reaches the block while it is still in reset and
is not seen, which the block's wait for the next ``vi_fs`` makes harmless.

Scan
~~~~

The shell's flip-flops are scan flip-flops on two chains of their own,
except the synchronizers': ``scan_in[16]`` to ``scan_out[16]`` holds the
``clk`` flops and ``scan_in[17]`` to ``scan_out[17]`` the ``reg_clk`` ones.
No chain mixes clocks, because the shift constraints cut hold between the
two clocks, and the shell's two groups sit up to about 110 ps apart at FF
once they are balanced against the block's insertion delays. As in the block,
the RTL ties ``scan_out[17:16]`` low and the chains are stitched in the
layout, by location, so that each is a short path along its side of the
ring.

Ring and grid
~~~~~~~~~~~~~

``u_lsl`` is placed unrotated in a die of 244.35 x 157.41 um, with its
corner at (9.936, 6.480) um, inside a ring of standard-cell rows that starts
1.08 um inside the die edge. Every top pin stands opposite the block pin of
the same name, on the same layer (M4 on the west and east edges, M5 on the
north and south), at the same y on the west and east edges and the same x
on the north and south edges, so every shell stage sits on a straight path
across the ring. The shell's own chain pins are on the south edge:
``scan_in[16]`` 4.8 um west of the block's ``scan_in[0]``, ``scan_out[16]``
4.8 um east of its ``scan_out[15]``, ``scan_in[17]`` between ``clk`` and
``reg_clk``, and ``scan_out[17]`` 2.4 um east of the register port.

The block's corner lies on a multiple of 0.432 um in x and 2.16 um in y.
Its pins then stay on the top's M4 and M5 tracks, which repeat every
0.048 um from the die corner as the block's own do, and its rows on the
top's site grid (0.054 um) and row pitch (0.27 um). A halo of 2.16 um
(40 sites, 8 rows) is kept free of rows between the ring and the block.

Each side's depth starts from the placed cell area of the shell that it
holds, taken from the first placement of the top, spread at 50% over the
span of the block pins that the shell serves:

====== ========================== ======= ========= ========= ======= ========
side   shell                      cells   area      pin span  by area depth
====== ========================== ======= ========= ========= ======= ========
west   video in                   195     30.8 um2  44.45 um  1.39 um 6.696 um
east   video out                  197     31.1 um2  44.45 um  1.40 um 8.154 um
north  stream slices              1,155   174.5 um2 47.71 um  7.32 um 7.56 um
south  register port, clock       300     44.0 um2  183.6 um  0.48 um 3.24 um
       roots, resets, scan
====== ========================== ======= ========= ========= ======= ========

The north side is set by its area, rounded up to 28 rows. The west and east
sides are deeper than their cells need, because the ring is fed from M9
straps that stand in line with every other pair of the block's own, every
10.8 um, and each
side needs one pair of its own: with only the M5 pair at the core's edge, a
video stage would be fed over about 75 um of M5. The pair before the
block's first lies 8.52 um west of the block, and the pair after its last
ends 10.26 um east of its edge, which sets 6.696 um and 8.154 um once the
halo and the grid are taken off. The south side needs two rows by area and
has twelve, so that the block's corner lands on the 2.16 um grid.

Signals route on M2 to M7. During placement and routing every layer up to
M7 is closed over the block, 0.2 um inside its outline so that the pins at
its edges stay open, and no top signal crosses it.

The top's grid has M1 and M2 rails in the ring, M5 straps every 5.4 um and
M6 straps every 5.4 um, as in the block, and M9 straps every 10.8 um in line
with every other pair of the block's straps, since the Pad straps above them
need 2.0 um of spacing. M6 reaches M9 through stacked vias with single
cuts at a pitch of 0.114 um. The ring's M9 straps in line with the block
are carried into the block's own M9 straps, which they overlap by 1 um.
Over the block lie only these M9 joins, the Pad straps and their V9 arrays
(Feed from above).

The plan asked for an M8 and M9 mesh in the ring. With M8 straps in the
ring the grid generator stopped (PDN-0179) at every offset tried, because
each side of the ring was taken for an M6 channel that it could not mend,
and without M6 the M8 straps crossed the block. The ring therefore has no
M8, and its M9 straps are joined to the rails through M6 and M5 alone.

Feed from above
~~~~~~~~~~~~~~~

The die is fed from bumps on Pad, the kit's layer above M9, as a flip-chip
die is. M9 alone cannot feed the block from the ends of its straps: at
0.401 ohm a square a 1.6 um strap 140.13 um long is about 35 ohm, and the
8.6 mA that each of the block's 21 VDD straps carries (126.9 mW at 0.7 V)
leaves its middle 38 mV (5.4%) below its ends before any lower layer is
counted. The block's own sign-off feeds the straps along their whole
length, and Pad does the same here.

Every M9 strap of the top gets a Pad strap of the same net over it: the 42
that are carried into the block's straps and the two pairs beside the
block. A Pad strap is 1.6 um wide and runs the M9 strap's whole height
(1.071 to 156.339 um). The M9 pairs are 1.0 um apart and Pad needs 2.0 um
of spacing, so each Pad strap is moved 0.55 um away from the other net's
strap of its pair:

=========================== =========================================
Pad spacing within a pair   1.0 + 2 x 0.55 = 2.1 um (rule 2.0 um)
Pad spacing between pairs   10.8 - (2 x 1.6 + 2.1) = 5.5 um
overlap with its M9 strap   1.6 - 0.55 = 1.05 um
Pad density                 2 x 1.6 / 10.8 = 29.6% (rule 20% to 80%)
=========================== =========================================

The kit's rule deck takes a V9 only 40 nm square (or 40 by 120 nm),
enclosed by 20 nm of M9 and of Pad, at 57 nm spacing. The technology LEF's
generated V9 (32 nm) and its fixed V9 (100 nm) both break it, so the grid
script defines a via of its own, ``V9_PAD_10x10``: 10 by 10 cuts of 40 nm
at a pitch of 97 nm, 0.913 um across, 0.953 um with its enclosure, which
leaves 48 nm to spare on each side of the 1.05 um overlap. One array stands
every 1.08 um (four rows) along each strap, so 0.127 um lies between
arrays, and a strap has 143 arrays, 14,300 cuts. At 6.3 ohm a cut that is
0.068 ohm um along a strap, 4 uV at the block's 61.6 uA per um.

The top's supply pins are its Pad straps, and bumps feed them at points.
The top's share of the drop is 0.5% (3.5 mV at 0.7 V), from the bumps to
the block's M9 straps, and must cover Pad between bumps, the V9 arrays and
the ring's grid. A strap loaded evenly by the block and fed by bumps
``p`` apart drops ``i r p^2 / 8`` midway between two bumps. With the
block's 61.6 uA per um and Pad alone at 0.251 ohm per um, that is 1.93 uV
times ``p^2``, so an even load would allow 42.6 um.

The load is not even, and the sign-off does not see it as even. The memories
draw 114 of the block's 127 mW, and the sign-off draws a hardened block's
current at the middle of each of its supply pin shapes, so at the top each
strap's 8.6 mA is one load at the strap's middle (y = 76.545 um). The pitch
must therefore hold a point load of 8.6 mA midway between two bumps, where
it meets ``p / 2`` of strap on each side, Pad and the block's M9 in
parallel (0.125 ohm per um): ``I r p / 4`` = 0.27 mV per um of pitch, so
about 13 um within 3.5 mV. The bumps stand 12.96 um apart (12 arrays)
along every Pad strap, centred on the strap's length, twelve a strap, as
many as keep every point of a strap within half a pitch of a bump.

Both levels are also analysed together, which the hierarchy cannot show:
a copy of the block's layout with the top's Pad straps and V9 arrays over
it, fed at the bumps that lie over the block, so that the cells load the
straps where they stand. That analysis must stay within 3% per rail, and
at twice the pitch it must read more.

Fed so, the block sees its straps held at the V9 arrays every 1.08 um, which
is how its own share of 2.5% is measured: its layout with a feed point at
each array over its straps. The two shares add to 3% per rail.

The GDS layer map of the flow has no Pad, so the top streams with a map of
its own that puts Pad at 96/0, its pins at 96/251 and their labels at
96/2, where the rule deck and the sign-off read them. Neither the rule deck
nor the router's check reads Pad's own rules, which the technology LEF
gives: width at least 0.04 um, spacing at least 2.0 um (3.0 um between
wires 12 um wide over 12 um of run) and density from 20% to 80% in every
window of 100 um stepped by 50 um. A rule file of the project's own checks
them in the sign-off. Its density windows end at the die's edge, so the
last window of a row or column is moved back to lie wholly inside the die.

What the shell does not do
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shell checks no protocol and no frame geometry, gates no clock and adds
no crossing of its own: its ``clk`` and ``reg_clk`` stages meet only through
the block. It is not a model of any particular chip's neighbours.
