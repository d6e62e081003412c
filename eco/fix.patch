--- a/rtl/lsl.v
+++ b/rtl/lsl.v
@@ -370,6 +370,7 @@
         .pix_col       (pix_col),
         .pix_line      (pix_line),
         .frame_start   (frame_start),
+        .frame_same_size(frame_same_size),
         .line_end      (line_end),
         .cur_line      (cur_line),
         .geom_cells    (geom_cells),
--- a/rtl/lsl_feather.v
+++ b/rtl/lsl_feather.v
@@ -16,6 +16,7 @@
     input  wire         pix_ls,
     input  wire [10:0]  pix_col,
     input  wire         frame_start,
+    input  wire         frame_same_size,
     input  wire [11:0]  cur_line,
     input  wire [10:0]  geom_cells,
     input  wire [10:0]  geom_rows,
@@ -182,7 +183,9 @@
                     if (grant[k] & ~pix_valid & sent0) begin
                         sent1 <= 1'b1;
                     end
-                    if (land_have[k]) begin
+                    // No row is taken after a size change in this frame,
+                    // because its slot may still hold the old map's levels.
+                    if (land_have[k] & frame_same_size) begin
                         have <= 1'b1;
                     end
                 end
--- a/rtl/lsl_gain.v
+++ b/rtl/lsl_gain.v
@@ -20,6 +20,7 @@
     input  wire [11:0] pix_line,
     /* verilator lint_on UNUSEDSIGNAL */
     input  wire        frame_start,
+    input  wire        frame_same_size,
     input  wire        line_end,
     input  wire [11:0] cur_line,
     input  wire [10:0] geom_cells,
@@ -110,6 +111,7 @@
         .pix_ls       (pix_ls),
         .pix_col      (pix_col),
         .frame_start  (frame_start),
+        .frame_same_size(frame_same_size),
         .cur_line     (cur_line),
         .geom_cells   (geom_cells),
         .geom_rows    (geom_rows),
--- a/rtl/lsl_map_in.v
+++ b/rtl/lsl_map_in.v
@@ -186,13 +186,21 @@
     wire        completion_row_end = completion_beat[52] & (completion_lane == 2'd3);
     wire        pass_old = ~pass_next & ~pass_current;
     wire        completion_stale = completion_fifo_valid & (completion_first ? pass_old : (stream_parity != frame_parity));
-    wire        completion_issue = completion_fifo_valid & completion_room & ~completion_stale & ~(completion_first & pass_next);
     wire [10:0] completion_tag = completion_first ? 11'd0 : completion_row;
+
+    // While the map is not valid, records are not looked up, and a beat is
+    // dropped whole once the cells have passed its row. A narrower frame
+    // after a width change would otherwise take the old map at the pace of
+    // its own cells, and the old map would still be arriving when a later
+    // frame needs its own.
+    wire        completion_ahead = completion_fifo_valid & ~completion_stale & ~(completion_first & pass_next);
+    wire        completion_skip = completion_ahead & ~map_valid & (completion_tag < cur_line[11:1]);
+    wire        completion_issue = completion_ahead & completion_room & map_valid;
     wire        completion_parity = completion_first ? frame_parity : stream_parity;
 
     // Records of a frame whose cells have all completed are dropped a beat
     // per cycle without a lookup, so that the next frame's pass catches up.
-    assign completion_fifo_pop = completion_stale | (completion_issue & (completion_lane == 2'd3));
+    assign completion_fifo_pop = completion_stale | completion_skip | (completion_issue & (completion_lane == 2'd3));
 
     always @(posedge clk) begin
         if (rst) begin
@@ -202,6 +210,13 @@
         end else if (completion_stale) begin
             completion_lane <= 2'd0;
             stream_parity <= ~frame_parity ^ frame_start;
+        end else if (completion_skip) begin
+            completion_lane <= 2'd0;
+            stream_parity <= completion_parity;
+            if (completion_beat[52])
+                completion_row <= completion_tag + 1'b1;
+            else
+                completion_row <= completion_tag;
         end else if (completion_issue) begin
             completion_lane <= completion_lane + 1'b1;
             stream_parity <= completion_parity;
@@ -231,17 +246,24 @@
 
     wire        ahead_first = ahead_beat[37] & (ahead_lane == 2'd0);
     wire        ahead_row_end = ahead_beat[36] & (ahead_lane == 2'd3);
-    wire        ahead_allowed = ahead_fifo_valid & (~ahead_first | ahead_permit);
-    wire        ahead_issue = ahead_allowed & ahead_room & remap_valid & ~completion_issue;
+
+    // The rest of a look-ahead pass is dropped once its frame is over.
+    // Otherwise the gain unit would take its rows as rows of the next frame
+    // and hold the next pass back behind them, for good where they lie
+    // beyond the last row of the frames that follow.
+    wire        ahead_stale = ahead_fifo_valid & ~ahead_first & pass_old;
+    wire        ahead_allowed = ahead_fifo_valid & ~ahead_stale & (~ahead_first | ahead_permit);
+    wire        ahead_issue = ahead_allowed & ahead_room & remap_valid & map_valid & ~completion_issue;
     wire [10:0] ahead_issue_row = ahead_first ? 11'd0 : ahead_row;
     wire [10:0] ahead_issue_col = ahead_first ? 11'd0 : ahead_col;
 
-    // Without a valid remap table every level is 0, which the gain unit also
-    // takes for a row that was never written. Such beats are dropped whole,
-    // because after an abandoned resolver run LA0 to LA3 would otherwise hold
-    // C0 back past the first completing row. They still keep to the rows
-    // that the gain unit would accept, so the stream is not taken further
-    // ahead than with lookups.
+    // Without a valid remap table or map every level is 0, which the gain
+    // unit also takes for a row that was never written. Such beats are
+    // dropped whole, because after an abandoned resolver run LA0 to LA3
+    // would otherwise hold C0 back past the first completing row. They still
+    // keep to the rows that the gain unit would accept, so the stream is not
+    // taken further ahead than with lookups. After the end of a frame whose
+    // map is not valid no later frame can use them, and every row is dropped.
     reg         ahead_between;
     reg  [10:0] ahead_row_limit;
 
@@ -262,17 +284,20 @@
     end
 
     // Row 0 is always within the limit, which keeps the row mux out of the compare.
-    wire        ahead_drop = ahead_allowed & ~remap_valid & (ahead_first | (ahead_row <= ahead_row_limit));
+    wire        ahead_drop = ahead_allowed & ~(remap_valid & map_valid)
+                             & (ahead_first | (ahead_row <= ahead_row_limit) | (ahead_between & ~map_valid));
     wire [2:0]  ahead_lanes_left = 3'd4 - {1'b0, ahead_lane};
     wire [10:0] ahead_beat_end = ahead_issue_col + {8'd0, ahead_lanes_left};
 
-    assign ahead_fifo_pop = ahead_drop | (ahead_issue & (ahead_lane == 2'd3));
+    assign ahead_fifo_pop = ahead_stale | ahead_drop | (ahead_issue & (ahead_lane == 2'd3));
 
     always @(posedge clk) begin
         if (rst) begin
             ahead_lane <= 2'd0;
             ahead_row <= 11'd0;
             ahead_col <= 11'd0;
+        end else if (ahead_stale) begin
+            ahead_lane <= 2'd0;
         end else if (ahead_drop) begin
             ahead_lane <= 2'd0;
             if (ahead_beat[36]) begin
@@ -473,19 +498,26 @@
     // invalid for one more frame.
     reg input_error;
     reg map_whole;
+    reg last_row_pending;
 
     wire underrun = underrun_event & map_valid;
 
     // A frame start that cuts the last row's completion off leaves that
     // frame's map incomplete, so the map is not valid for the new frame.
     wire map_cut = frame_start & ~map_whole;
-    wire map_clear = size_change | underrun | order_error | out_drop_frame | map_cut;
+
+    // A frame taller than the one before is seen at its first extra line,
+    // while its last row may still be completing with the map. A size
+    // change is ignored until that completion ends, because heights are
+    // even and the next extra line clears the map after it.
+    wire map_clear = (size_change & ~last_row_pending) | underrun | order_error | out_drop_frame | map_cut;
     wire map_set = completion_done & frame_same_size & ~input_error;
 
     always @(posedge clk) begin
         if (rst) begin
             input_error <= 1'b0;
             map_whole <= 1'b0;
+            last_row_pending <= 1'b0;
             map_valid <= 1'b0;
             in_underrun <= 1'b0;
             in_order <= 1'b0;
@@ -503,6 +535,11 @@
             else if (completion_done)
                 map_whole <= 1'b1;
 
+            if (frame_start | completion_done)
+                last_row_pending <= 1'b0;
+            else if (frame_end)
+                last_row_pending <= 1'b1;
+
             if (map_clear)
                 map_valid <= 1'b0;
             else if (map_set)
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
