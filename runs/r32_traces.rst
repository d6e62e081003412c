R32: the released block's faults traced on the base and the border change
=========================================================================

Run R32 widened run R28's probes on size changes and blanking, ran them on
copies of the released base and of the border change before any fix, and
traced each fault to the register and cycle where the RTL and the model
part. It ran on commit 2416a8b with the simulator's Verilator build of the
bench (the sign-off's own build), one copy of the sources per probe set,
with display statements only in scratch copies. Nothing here changed a
committed file; the fixes and their bench came in run R33.

Probes
------

Each width probe runs three frames at the old size, the third dimmed, then
frames at the new size, once without and once with a core reset before the
new size. Base and border change gave the same result in every probe.

============================================ ======================================== ==========================
probe                                        base and border change                   with a core reset
============================================ ======================================== ==========================
64->256, 64->3840, 256->3840 pixels          first new frame lines 0 to 11 (X1)       pass
256->64 pixels                               lines 0 to 11 (X1), map row 0 from the   pass
                                             third new frame (X2)
3840->64, 3840->256 pixels, 32 lines         lines 0 to 9 (X1), X2 from the third     X2 from the third frame
                                             frame
512->64, 1024->256, 1920->256, 2048->64,     X1, and X2 from the third frame          pass
3840->1024, 3840->1920 and others narrower
64x32 -> 3840x16 (run R28's X3)              X1, then no map beat taken after look-   X1 only at frame 27
                                             ahead row 11 of the first wide frame
height changes at 64 and 256 pixels, plain   pass                                     pass
frames
horizontal blanking at the old bound,        256 pixels: 8 to 10 cycles fail, 24      --
with ``phases``' link chain                  lines a frame (X4); 3840 pixels: 8
                                             lines a frame; 64 pixels: pass
horizontal blanking of 11 cycles at 192,     pass (10 fails at each)                  --
256, 512, 1024, 2048, 3840 pixels
============================================ ======================================== ==========================

First error lines on the border change::

    [27828000] ERROR pixels: frame 3 line 0 hash d608321ba90857c0, expected 8fa6d53230289660 (not the input either)     (X1, 256->64)
    [125714000] ERROR map: frame 5 row 0 cell 2: label 1 count 1, expected label 1 count 2                            (X2, 2048->64)
    [55053000] ERROR pixels: frame 8 line 4 hash 43a4e886aa8164b4, expected 616a11bae29198b0 (not the input either)      (X4, 256 pixels)

Probes with logos on height changes without a core reset, run later on the
fixed copy, found further differences, which run R33 records.

X1: the old map's levels after a width change
---------------------------------------------

In probe 256->64 (frame start at cycle 25649), rows 0 to 2 of the old map
are complete in their slots before the frame starts, and row 3 starts
filling one cycle after it and takes old levels at cells 2 to 9. The width
change is seen only at the end of line 0: ``wrong_width`` in the frame
timing fires at +31, ``size_event`` and ``frame_same_size`` register it at
+32 and the map-valid flag falls at +33. Clearing the flag zeroes only
levels delivered from then on. The slot clear ignores the size change, so
rows 0 to 2 stay complete, and row 3 completes at +137 with its first
columns holding old levels. The feather takes every complete slot whose tag
matches and keeps the rows it took at line 0 for line 1. Rows 0 to 2 reach
pixel rows 0 to 4 and row 3 pixel row 5, hence lines 0 to 11. At an old
width of 3840 row 3 completes too late and only lines 0 to 9 differ. The
model clears the map for the whole frame at once and dims nothing. The
specification said line 0 "can" keep the old levels and said nothing of
lines 1 to 11, so the RTL is at fault from line 1.

X2: the map stream left behind by a narrower frame
--------------------------------------------------

In probe 2048->64 the map reader still handles the old map's records at
the video's pace. Completion records are looked up and held in the vote
queue until a cell of their row completes, and the queue counts rows at the
old frame's width, so at 256->64 the old rows are taken only at lines 9, 17
and 25 of the first narrow frame. Look-ahead records are not dropped either
(only an invalid remap table drops them), and a look-ahead pass has no
frame of its own, so rows left over at a frame's end are taken by the next
frame. The third narrow frame (frame 5) starts at cycle 133266 with the map
valid while the old 2048-pixel map is still arriving. Row 0, cell 0
completes at 133441 and finds no record, an underrun that clears the
map-valid flag: every later count of that frame restarts, the frame is
undimmed, and the next frame's map is not valid either. The bench prints
the first mismatch of a frame only, which is row 0 (with every mismatch
printed, 50 records of frame 5 differ, in rows 0 to 8). Where the height
also shrinks, the held look-ahead rows lie beyond every later frame's last
row and the stream stops for good (R28's X3). The source offered every beat
as soon as the block took the one before, so the RTL is at fault.

3840->64 and 3840->256 at 32 lines fail on any design that takes one beat
a cycle: the old map is 15,360 beats and two 64-pixel frames last 11,280
cycles, so the map cannot be used in the third frame. This is a limit of
the stream, not a fault, and goes to the specification.

X4: the horizontal blanking bound
---------------------------------

Probe ``probe_h8`` frame 3 (256 pixels, 8 cycles of blanking), at the line
3 to line 4 boundary. Line 4 is pixel row 2 and needs look-ahead row 4:

=========== =====================================================================
cycle       event
=========== =====================================================================
26305-26432 row 0's completion records use the remap read port every cycle of line 2
26433       first blanking cycle E: first lookup of row 4 (its beats waited from 26419)
26547-26554 eight completion records of row 1 take the port, row 4 pauses at column 114
26568       last lookup of row 4, C + 8 issue cycles after E
26569-26572 blanking fetch reads rows 0 to 3 only (``slot_complete`` 00001111)
26576       last word of row 4 written
26577       row 4 complete, but line 4's first beat latched ``live`` 0 for it
=========== =====================================================================

At 11 cycles the last word is written at 49091, the row is eligible at
49093, its two reads go at 49093 and 49094, and ``have`` rises at 49098,
the first beat of line 4. Row ``p+2``'s last word is written at ``E + C +
15``, line ``2p`` starts at ``E + C + 2H``, and the fetch needs the word 7
cycles before the line, so the blanking must be at least 11 cycles at any
width and label count. The flatten term ``4*N + 68 - C`` shares no port
with this and stands.

Two scratch changes tried to bring the RTL to 8 cycles: bypasses in the
feather and the fill (requests from the tag match without the eligible
register, the landing straight into ``live``, slots complete at buffer
load), which saved three cycles and passed at 10 but not at 8 or 9, and a
look-ahead priority over completion records on the remap port, which
passed at 10 and with a lower threshold starved the completion pass. The
remaining cycles are in the remap port's schedule, which a change on the
routed database cannot take, so the specification takes the bound
``max(11, 4*N + 68 - C)`` (run R33).

Not done
--------

* A slower map source than the bench's was not probed for X4.
* The seven-row derivative was not probed again; R28 gave 8 to 10 cycles
  failing there too.
