--- a/model/lsl_cases.py
+++ b/model/lsl_cases.py
@@ -682,7 +682,65 @@
     return case
 
 
-CASES = [workload, wide, labels, gaps, logos, vblank, resets, persist, regport, streams, persist_full]
+def startup():
+    """DIM_ENABLE from each reset, with no register write to turn dimming on."""
+    case = Case("startup", "dimming from power-up and from a core reset alone, CONTROL after each reset alone")
+    width, height = 64, 32
+    scene = background(width, height) + logo(20, 4, 24)
+
+    def dimmed(result):
+        return bool((result.out_pixels != result.pixels).any())
+
+    # With the reset values an edge cell is persistent in its eighth frame
+    # and its object is dimmed from age 3. The twelfth frame is the first
+    # one dimmed.
+    def until_dimmed(what):
+        for frame in range(12):
+            result = case.run_frame(width, height, scene)
+        if not dimmed(result):
+            raise RuntimeError("startup: the logo is not dimmed %s" % what)
+
+    # power-up, with both resets together
+    case.expect(0x00)
+    case.expect(0x01)
+    until_dimmed("after power-up")
+
+    # a write of 0, which the next frame start takes
+    case.write(0x01, 0)
+    case.expect(0x01)
+    result = case.run_frame(width, height, scene)
+    if dimmed(result) or not result.levels.any():
+        raise RuntimeError("startup: the frame after a write of 0 shows no undimmed object")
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
+    # register-port reset alone at line 6, in a frame that must stay undimmed
+    # The write that the reset cuts off goes to OBJECT_SELECT, because a cut
+    # off write may or may not take effect.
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
+        raise RuntimeError("startup: the frame after the register-port reset shows no undimmed object")
+    case.expect(0x01)
+    return case
+
+
+CASES = [workload, wide, labels, gaps, logos, vblank, resets, persist, regport, streams, persist_full, startup]
 
 
 def main():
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
+ID_VALUE = 0x4C534C02
 STATUS_IN_UNDERRUN = 0x01
 STATUS_IN_ORDER = 0x02
 STATUS_OUT_DROP = 0x04
--- a/tb/lsl_tb.sv
+++ b/tb/lsl_tb.sv
@@ -115,6 +115,7 @@
 
     // case files
     string test_name;
+    string cases_dir;
     logic [31:0] frame_words [0:16*MAX_FRAMES-1];
     logic [31:0] rect_words [0:8*MAX_RECTS-1];
     logic [31:0] program_words [0:4*MAX_OPS-1];
@@ -935,7 +936,7 @@
         #0.5;
         reg_rst_n = 1'b1;
         reg_read(8'h00, value);
-        if (value != 32'h4C534C01) begin
+        if (value != 32'h4C534C02) begin
             fail($sformatf("first access after register-port reset read ID %h", value));
         end
     endtask
@@ -975,16 +976,20 @@
         if (!$value$plusargs("test=%s", test_name)) begin
             test_name = "workload";
         end
+        // the metal revision keeps its cases in its own copy of the tree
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
