--- a/model/lsl_cases.py
+++ b/model/lsl_cases.py
@@ -81,11 +81,16 @@
     return records
 
 
+# Cases for the design with the border change, whose register reads show
+# the border flags
+BORDER = False
+
+
 class Case:
     def __init__(self, name, description):
         self.name = name
         self.description = description
-        self.block = model.Lsl()
+        self.block = model.Lsl(BORDER)
         self.frames = []
         self.rects = []
         self.program = []
@@ -682,6 +687,56 @@
     return case
 
 
+def border():
+    """The border change: edge objects stay undimmed while BORDER_KEEP is set."""
+    case = Case("border", "a ticker, a corner logo and an inner logo under BORDER_KEEP")
+    width, height = 1024, 64
+    rows, columns = height // 2, width // 2
+    case.configure(persist_threshold=1, age_min=1, strength=8, min_cells=4)
+    case.write(0x01, 0x3)
+    case.expect(0x01)
+
+    # The ticker is 496 x 6 cells on the bottom edge, so its entry saturates
+    # in its fifth row and only its sixth row has border cells.
+    ticker = (16, height - 12, width - 16, height, 1, YELLOW, BLUE)
+    corner = (0, 0, 40, 24, 1, WHITE, DARK)
+    inner = (480, 16, 528, 36, 1, WHITE, DARK)
+    scene = background(width, height) + [ticker, corner, inner]
+    ticker_cell = (rows - 1, columns // 2)
+    corner_cell = (2, 4)
+    inner_cell = (13, 250)
+
+    def levels_at(result):
+        return [int(result.levels[cell]) for cell in (ticker_cell, corner_cell, inner_cell)]
+
+    for frame in range(4):
+        result = case.run_frame(width, height, scene)
+    kept = levels_at(result)
+    if kept[0] or kept[1] or not kept[2]:
+        case.notes.append("border: levels with BORDER_KEEP set are %s" % kept)
+    root = result.labels.parent[int(result.labels.labels[ticker_cell])]
+    entry = result.stats[root]
+    if entry[0] != model.STATS_COUNT_MAX or not entry[5]:
+        case.notes.append("border: the ticker entry is %s, not saturated with its flag" % entry)
+    case.expect_state()
+    case.expect_objects()
+    case.expect_stats([root])
+
+    # Look-ahead rows 0 to 2 may be read before the frame start that takes
+    # the new value, so the first frame after the change is not compared.
+    case.write(0x01, 0x1)
+    case.expect(0x01)
+    case.run_frame(width, height, scene, vo_mode=VO_NONE)
+    for frame in range(2):
+        result = case.run_frame(width, height, scene)
+    dimmed = levels_at(result)
+    if not all(dimmed):
+        case.notes.append("border: levels with BORDER_KEEP clear are %s" % dimmed)
+    case.expect_objects()
+    case.expect_counters()
+    return case
+
+
 CASES = [workload, wide, labels, gaps, logos, vblank, resets, persist, regport, streams, persist_full]
 
 
@@ -689,9 +744,12 @@
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("names", nargs="*", help="cases to write (default all)")
     parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
+    parser.add_argument("--border", action="store_true", help="cases for the design with the border change")
     arguments = parser.parse_args()
+    global BORDER
+    BORDER = arguments.border
     failed = False
-    for builder in CASES:
+    for builder in CASES + ([border] if BORDER else []):
         if arguments.names and builder.__name__ not in arguments.names:
             continue
         case = builder()
--- a/model/lsl_model.py
+++ b/model/lsl_model.py
@@ -47,6 +47,9 @@
 STATUS_SIZE_CHANGE = 0x10
 STATUS_FLATTEN_LATE = 0x20
 
+# CONTROL[1] BORDER_KEEP of the border change
+BORDER_REGISTER_MASKS = {**REGISTER_MASKS, 0x01: 0x3}
+
 MAX_LABEL = 511
 QUEUE_DEPTH = 16
 STATS_COUNT_MAX = 2047
@@ -300,12 +303,12 @@
     return None
 
 
-# Statistics entries: count, luma, persist, vote, votes
+# Statistics entries: count, luma, persist, vote, votes, border
 
-def stats_update(entry, luma, count, vote):
+def stats_update(entry, luma, count, vote, border=False):
     if entry[0] == STATS_COUNT_MAX:
-        return entry
-    cells, luma_sum, persist_sum, candidate, votes = entry
+        return entry[:5] + [entry[5] or border]
+    cells, luma_sum, persist_sum, candidate, votes, border_before = entry
     if vote is not None:
         if votes == 0:
             candidate = vote
@@ -314,12 +317,14 @@
             votes += 1
         else:
             votes -= 1
-    return [cells + 1, luma_sum + luma, persist_sum + count, candidate, votes]
+    return [cells + 1, luma_sum + luma, persist_sum + count, candidate, votes, border_before or border]
 
 
 def stats_fold(root, child):
+    border = root[5] or child[5]
     if root[0] + child[0] > STATS_COUNT_MAX:
-        return list(child) if child[0] > root[0] else list(root)
+        kept = child if child[0] > root[0] else root
+        return kept[:5] + [border]
     if root[3] == child[3]:
         candidate, votes = root[3], root[4] + child[4]
     elif root[4] > child[4]:
@@ -328,19 +333,20 @@
         candidate, votes = child[3], child[4] - root[4]
     else:
         candidate, votes = root[3], 0
-    return [root[0] + child[0], root[1] + child[1], root[2] + child[2], candidate, votes]
+    return [root[0] + child[0], root[1] + child[1], root[2] + child[2], candidate, votes, border]
 
 
 def stats_word(entry):
-    cells, luma_sum, persist_sum, candidate, votes = entry
-    return cells | (luma_sum << 11) | (persist_sum << 30) | (candidate << 45) | (votes << 51)
+    cells, luma_sum, persist_sum, candidate, votes, border = entry
+    return (cells | (luma_sum << 11) | (persist_sum << 30) | (candidate << 45) | (votes << 51)
+            | (int(border) << 63))
 
 
 def object_word(item):
     if not item["valid"]:
         return 0
     return (1 | (item["age"] << 1) | (item["brightness"] << 9) | (item["level"] << 17)
-            | (item["persist"] << 21))
+            | (item["persist"] << 21) | (int(item.get("border", False)) << 25))
 
 
 # Gain unit
@@ -384,7 +390,10 @@
 
 
 class Lsl:
-    def __init__(self):
+    def __init__(self, border=False):
+        # border: the border change (statistics bit 63, object bit 25, BORDER_KEEP)
+        self.border = border
+        self.masks = BORDER_REGISTER_MASKS if border else REGISTER_MASKS
         self.registers = dict(REGISTER_DEFAULTS)
         self.core_reset()
 
@@ -410,15 +419,15 @@
         self.resolved_last = False
 
     def write(self, address, value):
-        if address in REGISTER_MASKS:
-            self.registers[address] = value & REGISTER_MASKS[address]
+        if address in self.masks:
+            self.registers[address] = value & self.masks[address]
         elif address == 0x08:
             self.status &= ~value
 
     def read(self, address):
         if address == 0x00:
             return ID_VALUE
-        if address in REGISTER_MASKS:
+        if address in self.masks:
             return self.registers[address]
         if address == 0x08:
             return self.status
@@ -590,9 +599,10 @@
                     continue
                 entry = stats.get(label)
                 if entry is None:
-                    entry = [0, 0, 0, 0, 0]
+                    entry = [0, 0, 0, 0, 0, False]
                 cell_vote = int(vote[r, c]) if vote[r, c] >= 0 else None
-                stats[label] = stats_update(entry, int(cell_luma[r, c]), int(count[r, c]), cell_vote)
+                border = self.border and (r in (0, rows - 1) or c in (0, columns - 1))
+                stats[label] = stats_update(entry, int(cell_luma[r, c]), int(count[r, c]), cell_vote, border)
         self.labels_used = labelled.next_label - 1
         result.raw_stats = {label: list(entry) for label, entry in stats.items()}
 
@@ -615,6 +625,9 @@
         """Previous object and attenuation level of each record, through the remap table."""
         remap = np.array([-1 if target is None else target for target in self.remap])
         object_level = np.array([item["level"] for item in self.objects] + [0])
+        if cfg[0x01] & 2:
+            kept = np.array([item.get("border", False) for item in self.objects] + [False])
+            object_level = np.where(kept, 0, object_level)
         vote = remap[(records >> 4) & 0x1FF]
         return vote, object_level[vote]
 
@@ -659,7 +672,7 @@
                 age = 1
             level = 0 if age < cfg[0x05] else min(brightness >> 4, cfg[0x06])
             self.objects[index] = dict(valid=True, age=age, brightness=brightness,
-                                       level=level, persist=persist)
+                                       level=level, persist=persist, border=entry[5])
             object_of_root[label] = index
 
         # retire
--- a/tb/lsl_tb.sv
+++ b/tb/lsl_tb.sv
@@ -115,6 +115,7 @@
 
     // case files
     string test_name;
+    string cases_dir;
     logic [31:0] frame_words [0:16*MAX_FRAMES-1];
     logic [31:0] rect_words [0:8*MAX_RECTS-1];
     logic [31:0] program_words [0:4*MAX_OPS-1];
@@ -975,16 +976,20 @@
         if (!$value$plusargs("test=%s", test_name)) begin
             test_name = "workload";
         end
+        // the border change keeps its cases in its own copy of the tree
+        if (!$value$plusargs("cases=%s", cases_dir)) begin
+            cases_dir = "tests/cases";
+        end
         for (int i = 0; i < 16 * MAX_FRAMES; i++) begin
             frame_words[i] = '0;
         end
-        $readmemh({"tests/cases/", test_name, "/frames.hex"}, frame_words);
-        $readmemh({"tests/cases/", test_name, "/rects.hex"}, rect_words);
-        $readmemh({"tests/cases/", test_name, "/program.hex"}, program_words);
-        $readmemh({"tests/cases/", test_name, "/vo.hex"}, vo_expected);
-        $readmemh({"tests/cases/", test_name, "/m.hex"}, m_expected);
-        $readmemh({"tests/cases/", test_name, "/override.hex"}, override_words);
-        $readmemh({"tests/cases/", test_name, "/limits.hex"}, limits);
+        $readmemh({cases_dir, "/", test_name, "/frames.hex"}, frame_words);
+        $readmemh({cases_dir, "/", test_name, "/rects.hex"}, rect_words);
+        $readmemh({cases_dir, "/", test_name, "/program.hex"}, program_words);
+        $readmemh({cases_dir, "/", test_name, "/vo.hex"}, vo_expected);
+        $readmemh({cases_dir, "/", test_name, "/m.hex"}, m_expected);
+        $readmemh({cases_dir, "/", test_name, "/override.hex"}, override_words);
+        $readmemh({cases_dir, "/", test_name, "/limits.hex"}, limits);
         if ($isunknown(limits[0]) || limits[0] == 0) begin
             fail($sformatf("no case files for test %s", test_name));
             finish_run();
