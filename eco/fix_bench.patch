--- a/tb/lsl_tb.sv
+++ b/tb/lsl_tb.sv
@@ -5,7 +5,8 @@
 
 module lsl_tb;
 
-    localparam int MAX_FRAMES = 256;
+    // lsl_fix's recovery case begins with the start-up group
+    localparam int MAX_FRAMES = 512;
     localparam int MAX_RECTS = 4096;
     localparam int MAX_OPS = 8192;
     localparam int MAX_VO = 65536;
@@ -936,7 +937,7 @@
         #0.5;
         reg_rst_n = 1'b1;
         reg_read(8'h00, value);
-        if (value != 32'h4C534C01) begin
+        if (value != 32'h4C534C03) begin
             fail($sformatf("first access after register-port reset read ID %h", value));
         end
     endtask
