--- a/model/lsl_cases.py
+++ b/model/lsl_cases.py
@@ -187,8 +187,9 @@
         if hblank is None:
             # The last row starts right after the last line, so its flatten gets one blanking, not two.
             hblank = max(needed, 4 * used[-1] + 68 - columns) + 8
-        elif hblank < needed:
-            self.notes.append("frame %d: hblank %d below the %d the flatten needs" % (index, hblank, needed))
+        elif hblank < max(needed, model.HBLANK_MIN):
+            self.notes.append("frame %d: hblank %d below the %d that the flatten and feather need"
+                              % (index, hblank, max(needed, model.HBLANK_MIN)))
         labels = result.labels.next_label - 1
         roots = sum(1 for label in range(1, labels + 1) if result.labels.parent[label] == label)
         in_use = labels + 1
--- a/model/lsl_model.py
+++ b/model/lsl_model.py
@@ -17,7 +17,7 @@
 HASH_WEIGHT = 0x9E3779B97F4A7C15
 
 REGISTER_DEFAULTS = {
-    0x01: 0,
+    0x01: 1,
     0x02: 32,
     0x03: 8,
     0x04: 4,
@@ -39,7 +39,7 @@
     0x13: 0x1FF,
 }
 
-ID_VALUE = 0x4C534C01
+ID_VALUE = 0x4C534C03
 STATUS_IN_UNDERRUN = 0x01
 STATUS_IN_ORDER = 0x02
 STATUS_OUT_DROP = 0x04
@@ -56,6 +56,21 @@
 OBJECTS = 64
 
 
+# Blanking
+
+# Line 2p needs look-ahead row p+2, whose lookups wait for the completion
+# records of row p-2 and lose eight cycles to those of row p-1 on the remap
+# port. Its last word is then written 2*HBLANK - 15 cycles before the line
+# and the feather's fetch needs 7, so the blanking needs 11 cycles even
+# where the flatten needs fewer.
+HBLANK_MIN = 11
+
+
+def hblank_bound(columns, labels):
+    """Shortest horizontal blanking (cycles) of a frame of `columns` cells with `labels` labels in use."""
+    return max(HBLANK_MIN, 4 * labels + 68 - columns)
+
+
 # Checksums shared with the testbench
 
 def weights(count):
@@ -332,6 +347,19 @@
     return (total * 41) >> 10
 
 
+def first_row_feather(old_levels, columns):
+    """Attenuation of pixel row 0 from the old map's rows 0 to 2 after a width change.
+
+    The window of cell c takes columns c-2 to c+2 of the old rows wherever
+    the old width has them, also beyond the new width.
+    """
+    old_columns = old_levels.shape[1]
+    padded = np.zeros(max(old_columns, columns) + 4, dtype=np.int64)
+    padded[2:2 + old_columns] = old_levels.sum(axis=0)
+    total = sum(padded[j:j + columns] for j in range(5))
+    return (total * 41) >> 10
+
+
 def scale(pixels, attenuation, strength):
     height, width = pixels.shape
     per_pixel = np.repeat(np.repeat(attenuation, 2, axis=0), 2, axis=1)[:height, :width]
@@ -373,6 +401,8 @@
         self.object_exhaust = 0
         self.object_count = 0
         self.frame_size = 0
+        self.ended_size = None
+        self.shorter_unseen = False
         self.stats = {}
         self.resolved_last = False
 
@@ -423,9 +453,15 @@
         brings them (rows x columns of 16-bit records, or None). stream_error
         is the status bit of an input error that the frame meets, if any. A
         frame with fewer lines than the one before is cut short by the next
-        vi_fs, and one with more is processed at the old height. cut_off
-        means that the next vi_fs comes before the last row has completed,
-        which also abandons the resolver run.
+        vi_fs, and one with more is processed at the old height. After a
+        width change only line 0 can be dimmed, from the old map's rows 0
+        to 2. cut_off means that the next vi_fs comes before the last row
+        has completed, which also abandons the resolver run.
+
+        Until that vi_fs the block takes a shorter frame for one of the old
+        height. Its last pixel rows are feathered with the old map's rows
+        below its last line, and SIZE_CHANGE, MAP_VALID and FRAME_SIZE show
+        the change only from the next frame start on.
         """
         height, width = pixels.shape
         cfg = dict(self.registers)
@@ -437,19 +473,32 @@
             self.remap_valid = False
         self.resolved_last = False
 
+        # The frame start ends the frame before, so a shorter one is seen now.
+        if self.shorter_unseen:
+            self.status |= STATUS_SIZE_CHANGE
+            self.map_valid = False
+            self.shorter_unseen = False
+        if self.ended_size is not None:
+            self.frame_size = self.ended_size[0] | (self.ended_size[1] << 16)
+
         # size check
         measured = (width, height)
         known = self.previous_size is not None and not first_after_reset
         same_size = known and measured == self.previous_size
-        if known and width != self.previous_size[0]:
+        width_change = known and width != self.previous_size[0]
+        old_map_valid = self.map_valid
+        if width_change:
             self.map_valid = False
         short = not known or height < self.previous_size[1]
         processed = height if short else min(height, self.previous_size[1])
         rows = processed // 2
         map_valid = self.map_valid
 
-        # A height change is only seen once the processed lines are over.
-        if known and not same_size:
+        # A taller frame is seen at its first extra line, a shorter one only
+        # at the next frame start.
+        shorter = known and not width_change and height < self.previous_size[1]
+        window_rows = self.previous_size[1] // 2 if shorter else rows
+        if known and not same_size and not shorter:
             self.status |= STATUS_SIZE_CHANGE
             self.map_valid = False
 
@@ -465,27 +514,31 @@
         # records of the previous frame
         old_count = np.zeros((rows, columns), dtype=np.int64)
         vote = np.full((rows, columns), -1, dtype=np.int64)
-        levels = np.zeros((rows, columns), dtype=np.int64)
+        levels = np.zeros((window_rows, columns), dtype=np.int64)
         if map_valid and map_in is not None:
-            given = np.asarray(map_in, dtype=np.int64)[:rows, :columns]
-            records = np.zeros((rows, columns), dtype=np.int64)
+            given = np.asarray(map_in, dtype=np.int64)[:window_rows, :columns]
+            records = np.zeros((window_rows, columns), dtype=np.int64)
             records[:given.shape[0], :given.shape[1]] = given
-            old_count = records & 0xF
+            old_count = records[:rows] & 0xF
             if self.remap_valid:
-                remap = np.array([-1 if target is None else target for target in self.remap])
-                object_level = np.array([item["level"] for item in self.objects] + [0])
-                if cfg[0x01] & 2:
-                    kept = np.array([item.get("border", False) for item in self.objects] + [False])
-                    object_level = np.where(kept, 0, object_level)
-                vote = remap[(records >> 4) & 0x1FF]
-                levels = object_level[vote]
+                vote, levels = self.lookup(records, cfg)
+                vote = vote[:rows]
 
         # pixels; lines beyond the processed height pass unscaled
-        attenuation = feather(levels)
+        attenuation = feather(levels)[:rows]
+        # Rows 0 to 2 of the old map were looked up before the change was
+        # seen at the end of line 0, which keeps them. Line 1 and later are
+        # not dimmed.
+        first_line_only = width_change and old_map_valid and self.remap_valid and map_in is not None
+        if first_line_only:
+            _, old_levels = self.lookup(np.asarray(map_in, dtype=np.int64)[:3], cfg)
+            attenuation[0] = first_row_feather(old_levels, columns)
         if not cfg[0x01] & 1:
             attenuation[:] = 0
         out_pixels = pixels.copy()
         out_pixels[:processed] = scale(pixels[:processed], attenuation, cfg[0x07])
+        if first_line_only:
+            out_pixels[1:processed] = pixels[1:processed]
 
         # cells
         edge, cell_luma = edge_cells(pixels[:processed], cfg[0x02])
@@ -506,17 +559,20 @@
         result.labels = labelled
         result.persistent = persistent
         result.count = count
-        result.levels = levels
+        result.levels = levels[:rows]
         result.attenuation = attenuation
         result.short = short
         result.processed_height = processed
         result.map_valid = map_valid
         result.resolved = False
 
-        self.frame_size = measured[0] | (measured[1] << 16)
+        self.ended_size = measured
         self.previous_size = measured
         if short:
-            self.map_valid = False
+            if shorter:
+                self.shorter_unseen = True
+            else:
+                self.map_valid = False
             return result
 
         self.map_valid = same_size and not input_error and not output_drop and not cut_off
@@ -553,6 +609,16 @@
         result.stats = self.stats
         return result
 
+    def lookup(self, records, cfg):
+        """Previous object and attenuation level of each record, through the remap table."""
+        remap = np.array([-1 if target is None else target for target in self.remap])
+        object_level = np.array([item["level"] for item in self.objects] + [0])
+        if cfg[0x01] & 2:
+            kept = np.array([item.get("border", False) for item in self.objects] + [False])
+            object_level = np.where(kept, 0, object_level)
+        vote = remap[(records >> 4) & 0x1FF]
+        return vote, object_level[vote]
+
     def resolve(self, stats, labelled, cfg):
         parent = labelled.parent
         top = labelled.next_label
--- a/model/lsl_size_cases.py
+++ b/model/lsl_size_cases.py
@@ -0,0 +1,328 @@
+#!/usr/bin/env python3
+"""Write the size case tests/cases/sizes of lsl_fix from the lsl model."""
+
+import argparse
+import os
+import sys
+
+import numpy as np
+
+import lsl_model as model
+import lsl_cases
+from lsl_cases import (Case, background, logo, mask_records, YELLOW, OP_ALLOW, OP_REG_RESET, OP_WAIT_END, OP_WAIT_IDLE,
+                       OP_WAIT_LINE, VO_MODEL, VO_MODEL_OR_INPUT, VO_NONE, WHITE)
+
+lsl_cases.HEADER = "// Generated by model/lsl_size_cases.py from the lsl model; do not edit.\n"
+
+
+class SizeCase(Case):
+    """The case with its frames in named groups, and with line 0 left out where it has no one answer."""
+
+    def __init__(self, name="sizes"):
+        super().__init__(name, "start-up, frames at the horizontal blanking bound, width changes")
+        self.groups = []
+        self.control_written = False
+        self.uncompared = []
+
+    def begin(self, name):
+        self.groups.append((name, len(self.frames)))
+
+    def write(self, address, value):
+        super().write(address, value)
+        if address == 0x01:
+            self.control_written = True
+
+    def frame(self, width, height, rects, **options):
+        # Rows 0 to 2 are looked up before vi_fs with the frame-start copy of
+        # BORDER_KEEP, so after a CONTROL write in the frame before, line 0
+        # of a new width has no one answer. The bench compares whole frames,
+        # so such a frame is counted but not compared.
+        changed = (self.previous_geometry is not None and not self.first_after_reset
+                   and width != self.previous_geometry[0])
+        if changed and self.control_written and options.get("vo_mode", VO_MODEL) == VO_MODEL:
+            options["vo_mode"] = VO_MODEL_OR_INPUT
+            self.uncompared.append(len(self.frames))
+        self.control_written = False
+        return super().frame(width, height, rects, **options)
+
+    def group_lines(self):
+        ends = [first for name, first in self.groups[1:]] + [len(self.frames)]
+        for (name, first), end in zip(self.groups, ends):
+            yield "  group %-12s frames %d to %d" % (name, first, end - 1)
+        for index in self.uncompared:
+            yield "  frame %d not compared: CONTROL written in the frame before a width change" % index
+
+
+def dimmed(result):
+    return bool((result.out_pixels != result.pixels).any())
+
+
+def startup(case):
+    """DIM_ENABLE from power-up and from a core reset alone, with no register write turning dimming on."""
+    case.begin("startup")
+    width, height = 64, 32
+    scene = background(width, height) + logo(20, 4, 24)
+
+    # With the reset values a logo edge is persistent in its eighth frame
+    # and its object is dimmed from age 3, so the twelfth frame is the
+    # first one dimmed.
+    def until_dimmed(when):
+        for frame in range(12):
+            result = case.run_frame(width, height, scene)
+        if not dimmed(result):
+            case.notes.append("sizes: the logo is not dimmed %s" % when)
+
+    # power-up, both resets together
+    case.expect(0x00)
+    case.expect(0x01)
+    until_dimmed("after power-up")
+
+    # a write of 0, taken at the next frame start
+    case.write(0x01, 0)
+    case.expect(0x01)
+    result = case.run_frame(width, height, scene)
+    if dimmed(result) or not result.levels.any():
+        case.notes.append("sizes: the frame after a write of 0 has no undimmed object")
+
+    # core reset alone at line 10, then CONTROL as the first access
+    interrupted = case.frame(width, height, scene, vo_mode=VO_NONE, checked=False)
+    case.op(OP_ALLOW, interrupted.index + 1)
+    case.op(OP_WAIT_LINE, interrupted.index, 10)
+    case.core_reset(24)
+    case.expect(0x01)
+    case.op(OP_WAIT_END, interrupted.index)
+    until_dimmed("after a core reset")
+
+    # register-port reset alone at line 6 of a frame that stays undimmed
+    # The write that the reset cuts off goes to OBJECT_SELECT, because it
+    # may or may not take effect.
+    case.write(0x01, 0)
+    case.expect(0x01)
+    result = case.frame(width, height, scene)
+    case.op(OP_ALLOW, result.index + 1)
+    case.op(OP_WAIT_LINE, result.index, 6)
+    case.op(OP_REG_RESET, 0x11, 0x2A)
+    case.expect(0x01)
+    case.op(OP_WAIT_END, result.index)
+    case.op(OP_WAIT_IDLE, result.idle_wait, int(result.resolved))
+    result = case.run_frame(width, height, scene)
+    if dimmed(result) or not result.levels.any():
+        case.notes.append("sizes: the frame after the register-port reset has no undimmed object")
+    case.expect(0x01)
+
+
+def link_chain(rows, columns):
+    """The link chain of the phases case, moved to the last five cell rows. Its links 8 to 7, 7 to 6 and
+    6 to 3 lie in the second last row, whose flatten then has one line and one blanking."""
+    top = rows - 5
+    chain = np.zeros((rows, columns), dtype=bool)
+    left = 20
+    chain[top:top + 5, 0] = True
+    chain[top, 2] = True
+    chain[top + 1, 4] = True
+    chain[top + 1, 6] = True
+    chain[top:top + 4, left + 4] = True
+    chain[top + 1:top + 4, left + 2] = True
+    chain[top + 2:top + 4, left] = True
+    chain[top + 3, left - 1:left + 7] = True
+    chain[top + 4, 0:left] = True
+    chain[top + 4, left + 2:left + 4] = True
+    return chain, [(top + 3, left + step) for step in (-1, 0, 2, 4)]
+
+
+def bound(case, width, height, blanking=model.hblank_bound, name="bound"):
+    """Dimmed frames at exactly the horizontal blanking bound, with the link chain."""
+    case.begin("%s_%d" % (name, width))
+    rows, columns = height // 2, width // 2
+    flat = background(width, height, WHITE)
+
+    # A core reset keeps the groups apart, so that no width change meets
+    # these frames.
+    case.core_reset()
+    case.configure(dim_enable=1, persist_threshold=1, age_min=1, level_max=15, min_cells=1, strength=15)
+    case.run_frame(width, height, flat)
+    case.run_frame(width, height, flat)
+
+    # One object of level 15 over the whole picture
+    everything = np.ones((rows, columns), dtype=bool)
+    result = case.run_frame(width, height, flat, override=mask_records(everything))
+    label = int(result.labels.labels[0, 0])
+
+    # The chain's frame takes its levels from that object, and the next one
+    # from the chain's own objects.
+    chain, links = link_chain(rows, columns)
+    labelled = model.label_rows(chain)
+    if [int(labelled.labels[cell]) for cell in links] != [8, 7, 6, 3]:
+        case.notes.append("sizes: the chain at %d pixels has links %s"
+                          % (width, [int(labelled.labels[cell]) for cell in links]))
+    hblank = blanking(columns, labelled.next_label - 1)
+    case.status_clear()
+    records = mask_records(chain) | (label << 4)
+    result = case.run_frame(width, height, flat, override=records, hblank=hblank)
+    if not dimmed(result):
+        case.notes.append("sizes: the chain's frame at %d pixels is not dimmed" % width)
+    case.expect(0x08)
+    case.expect(0x0C)
+    case.expect_stats(range(1, result.labels.next_label))
+    case.expect_counters()
+    case.expect_objects()
+    result = case.run_frame(width, height, flat, hblank=hblank)
+    if not dimmed(result) or result.labels.next_label != labelled.next_label:
+        case.notes.append("sizes: the frame after the chain's at %d pixels is not dimmed at the same bound" % width)
+    case.expect(0x08)
+    case.expect_counters()
+    case.expect_objects()
+
+
+# Fault groups, one for each fault that the revision fixes. Each starts
+# with a core reset and fails on the border change's RTL.
+FIRMWARE = dict(dim_enable=1, persist_threshold=1, age_min=1, strength=15, min_cells=8)
+
+
+def old_levels(case):
+    """Line 0 as specified after a width change, and nothing dimmed from line 1."""
+    case.begin("old_levels")
+    case.core_reset()
+    case.configure(**FIRMWARE)
+
+    # Rows 0 to 2 of the wide map hold levels, and the second logo spans
+    # columns 26 to 33, across the right edge of the narrow frame. The
+    # blanking covers the look-ahead of the old width.
+    wide_scene = background(256, 32) + logo(6, 0, 12) + logo(52, 0, 16) + logo(140, 4, 12, YELLOW)
+    for frame in range(3):
+        case.run_frame(256, 32, wide_scene)
+    narrow = case.run_frame(64, 32, background(64, 32) + logo(6, 0, 12), vblank=4 * 128 + 6000)
+    if not (narrow.out_pixels[0] != narrow.pixels[0]).any():
+        case.notes.append("sizes: line 0 of the narrower frame is not dimmed")
+
+    # The wider frame follows a reset, so its rows 0 to 2 come from a
+    # 64-pixel map and the window ends at the old width.
+    case.core_reset()
+    case.configure(**FIRMWARE)
+    narrow_scene = background(64, 32) + logo(6, 0, 12) + logo(50, 0, 12, YELLOW)
+    for frame in range(3):
+        case.run_frame(64, 32, narrow_scene)
+    wider = case.run_frame(256, 32, background(256, 32) + logo(6, 0, 12))
+    if not (wider.out_pixels[0] != wider.pixels[0]).any():
+        case.notes.append("sizes: line 0 of the wider frame is not dimmed")
+    case.expect_state()
+
+
+# In the map stream groups the old frames show nothing, so no level of the
+# old map can reach the new frames and only the stream itself is tested.
+
+def narrower_map(case):
+    """A 2048-pixel map read by 64-pixel frames, the third of which must be dimmed."""
+    case.begin("narrower_map")
+    case.core_reset()
+    case.configure(**FIRMWARE)
+    wide, narrow, height = 2048, 64, 32
+    for frame in range(3):
+        case.run_frame(wide, height, background(wide, height))
+    scene = background(narrow, height) + logo(6, 2, 14) + logo(36, 18, 14, YELLOW)
+    for frame in range(4):
+        case.run_frame(narrow, height, scene)
+    case.expect_state()
+    case.expect_objects()
+
+
+def taller_map(case):
+    """A 16-row map read by 8-row frames, whose rows 11 to 15 lie beyond every later frame."""
+    case.begin("taller_map")
+    case.core_reset()
+    case.configure(**FIRMWARE)
+    for frame in range(3):
+        case.run_frame(64, 32, background(64, 32))
+    scene = background(3840, 16) + logo(1000, 0, 12)
+    for frame in range(4):
+        case.run_frame(3840, 16, scene)
+    case.expect_state()
+    case.expect_objects()
+
+
+def height_change(case):
+    """A taller frame completes its last row with the map, and a shorter one is seen at the next frame start."""
+    case.begin("height_change")
+    case.core_reset()
+    case.configure(**FIRMWARE)
+    width = 256
+
+    def scene(height):
+        return background(width, height) + logo(6, 2, 14) + logo(width - 24, 0, 14, YELLOW)
+
+    for frame in range(3):
+        case.run_frame(width, 16, scene(16))
+
+    # Row 7 completes while the one extra line arrives, so its edge cells
+    # from column 115 on must still take their old counts, and the map must
+    # be dropped when the completion ends.
+    taller = case.run_frame(width, 18, scene(18))
+    if not ((taller.out_map[7] & 0xF) > 1).any():
+        case.notes.append("sizes: row 7 of the taller frame has no old count")
+    case.expect_state()
+    case.expect(0x0A)
+
+    # The 16-line frame is taken for one of 18 lines until the next vi_fs,
+    # so its pixel rows 6 and 7 are feathered with row 8 of the map.
+    for frame in range(3):
+        case.run_frame(width, 18, scene(18))
+    case.status_clear()
+    shorter = case.run_frame(width, 16, scene(16))
+    if not shorter.attenuation[7].any():
+        case.notes.append("sizes: pixel row 7 of the shorter frame is not dimmed")
+    case.expect_state()
+    case.expect(0x08)
+    case.expect(0x0A)
+    case.run_frame(width, 16, scene(16))
+    case.expect_state()
+    case.expect(0x08)
+    case.expect(0x0A)
+
+
+FAULT_GROUPS = [old_levels, narrower_map, taller_map, height_change]
+
+
+def sizes():
+    lsl_cases.BORDER = True
+    case = SizeCase()
+    startup(case)
+    for width, height in ((64, 32), (256, 32), (3840, 16)):
+        bound(case, width, height)
+    for group in FAULT_GROUPS:
+        group(case)
+    return case
+
+
+# The bound that release 1.0 gave, which leaves out the feather's fetch. Its
+# group must fail on the border change and on the fix alike.
+def old_bound(case):
+    """Frames at 256 pixels at the bound without the feather's fetch."""
+    bound(case, 256, 32, lambda columns, labels: max(8, 4 * labels + 68 - columns), "old_bound")
+
+
+def fault_group(name):
+    """One fault group alone, as the case sizes_NAME, to see it fail on its own."""
+    lsl_cases.BORDER = True
+    case = SizeCase("sizes_" + name)
+    {group.__name__: group for group in FAULT_GROUPS + [old_bound]}[name](case)
+    return case
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
+    parser.add_argument("--group", choices=[group.__name__ for group in FAULT_GROUPS + [old_bound]],
+                        help="write one fault group alone as the case sizes_GROUP")
+    arguments = parser.parse_args()
+    case = fault_group(arguments.group) if arguments.group else sizes()
+    case.write_files(arguments.out)
+    print("%-10s %3d frames %6d ops ~%d cycles" % (case.name, len(case.frames), len(case.program), case.cycles))
+    for line in case.group_lines():
+        print(line)
+    for note in case.notes:
+        print("  note: " + note)
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
