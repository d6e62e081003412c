--- a/rtl/lsl_regs.v
+++ b/rtl/lsl_regs.v
@@ -148,10 +148,11 @@
     );
 
     // Only reset and write cycles clock these flip-flops, so the address
-    // alone selects the register.
+    // alone selects the register. Dimming is on from a core reset to
+    // protect the panel before the firmware has written anything.
     always @(posedge config_clk) begin
         if (rst) begin
-            dim_enable        <= 1'b0;
+            dim_enable        <= 1'b1;
             border_keep       <= 1'b0;
             edge_threshold    <= 8'd32;
             persist_threshold <= 4'd8;
@@ -192,6 +193,8 @@
         .gated_clk  (frame_clk)
     );
 
+    // The copy of DIM_ENABLE resets to 0 although the register resets to 1.
+    // No level can be non-zero before the first frame start, which loads it.
     always @(posedge frame_clk) begin
         if (rst) begin
             cfg_dim_enable        <= 1'b0;
@@ -275,7 +278,7 @@
         read_data = 32'd0;
         if (!access_we) begin
             case (access_addr)
-                8'h00: read_data = 32'h4C534C01;
+                8'h00: read_data = 32'h4C534C03;
                 8'h01: read_data = {30'd0, border_keep, dim_enable};
                 8'h02: read_data = {24'd0, edge_threshold};
                 8'h03: read_data = {28'd0, persist_threshold};
