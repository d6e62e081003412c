--- a/rtl/lsl.v
+++ b/rtl/lsl.v
@@ -176,6 +176,7 @@
 
     // configuration and readback
     wire        cfg_dim_enable;
+    wire        cfg_border_keep;
     wire [7:0]  cfg_edge_threshold;
     wire [3:0]  cfg_persist_threshold;
     wire [10:0] cfg_min_cells;
@@ -413,6 +414,7 @@
         .frame_same_size(frame_same_size),
         .completion_done(completion_done),
         .resolver_busy  (resolver_busy),
+        .cfg_border_keep(cfg_border_keep),
         .remap_valid    (remap_valid),
         .obj_valid_vec  (obj_valid_vec),
         .remap_ren      (remap_ren),
@@ -470,6 +472,7 @@
         .frame_start          (frame_start),
         .label_done           (label_done),
         .cfg_dim_enable       (cfg_dim_enable),
+        .cfg_border_keep      (cfg_border_keep),
         .cfg_edge_threshold   (cfg_edge_threshold),
         .cfg_persist_threshold(cfg_persist_threshold),
         .cfg_min_cells        (cfg_min_cells),
--- a/rtl/lsl_map_in.v
+++ b/rtl/lsl_map_in.v
@@ -36,6 +36,7 @@
     input  wire        completion_done,
 
     input  wire        resolver_busy,
+    input  wire        cfg_border_keep,
     input  wire        remap_valid,
     input  wire [63:0] obj_valid_vec,
     output wire        remap_ren,
@@ -399,7 +400,9 @@
         end
     end
 
-    wire [3:0] level = obj_rdata[20:17] & {4{level_read[2]}};
+    // objects that touch the picture edge stay undimmed under BORDER_KEEP
+    wire       level_kept = level_read[2] & ~(cfg_border_keep & obj_rdata[25]);
+    wire [3:0] level = obj_rdata[20:17] & {4{level_kept}};
 
     // record queues
     wire miss_event;
--- a/rtl/lsl_regs.v
+++ b/rtl/lsl_regs.v
@@ -22,6 +22,7 @@
     input  wire        label_done,
 
     output reg         cfg_dim_enable,
+    output reg         cfg_border_keep,
     output reg  [7:0]  cfg_edge_threshold,
     output reg  [3:0]  cfg_persist_threshold,
     output reg  [10:0] cfg_min_cells,
@@ -129,6 +130,7 @@
 
     // Configuration registers, written values
     reg        dim_enable;
+    reg        border_keep;
     reg [7:0]  edge_threshold;
     reg [3:0]  persist_threshold;
     reg [10:0] min_cells;
@@ -150,6 +152,7 @@
     always @(posedge config_clk) begin
         if (rst) begin
             dim_enable        <= 1'b0;
+            border_keep       <= 1'b0;
             edge_threshold    <= 8'd32;
             persist_threshold <= 4'd8;
             min_cells         <= 11'd4;
@@ -160,7 +163,10 @@
             rb_stats_label    <= 9'd0;
         end else begin
             case (access_addr)
-                8'h01: dim_enable        <= access_wdata[0];
+                8'h01: begin
+                    dim_enable  <= access_wdata[0];
+                    border_keep <= access_wdata[1];
+                end
                 8'h02: edge_threshold    <= access_wdata[7:0];
                 8'h03: persist_threshold <= access_wdata[3:0];
                 8'h04: min_cells         <= access_wdata[10:0];
@@ -189,6 +195,7 @@
     always @(posedge frame_clk) begin
         if (rst) begin
             cfg_dim_enable        <= 1'b0;
+            cfg_border_keep       <= 1'b0;
             cfg_edge_threshold    <= 8'd32;
             cfg_persist_threshold <= 4'd8;
             cfg_min_cells         <= 11'd4;
@@ -198,6 +205,7 @@
             frame_count           <= 32'd0;
         end else begin
             cfg_dim_enable        <= dim_enable;
+            cfg_border_keep       <= border_keep;
             cfg_edge_threshold    <= edge_threshold;
             cfg_persist_threshold <= persist_threshold;
             cfg_min_cells         <= min_cells;
@@ -268,7 +276,7 @@
         if (!access_we) begin
             case (access_addr)
                 8'h00: read_data = 32'h4C534C01;
-                8'h01: read_data = {31'd0, dim_enable};
+                8'h01: read_data = {30'd0, border_keep, dim_enable};
                 8'h02: read_data = {24'd0, edge_threshold};
                 8'h03: read_data = {28'd0, persist_threshold};
                 8'h04: read_data = {21'd0, min_cells};
--- a/rtl/lsl_resolver.v
+++ b/rtl/lsl_resolver.v
@@ -31,7 +31,7 @@
 
     output wire        st_res_ren,
     output wire [8:0]  st_res_rlabel,
-    // bits 63:62 of an entry carry nothing yet
+    // bit 62 of an entry is spare
     // verilator lint_off UNUSEDSIGNAL
     input  wire [63:0] st_res_rdata,
     // verilator lint_on UNUSEDSIGNAL
@@ -90,6 +90,8 @@
     reg [8:0]  prev_parent;
     reg [61:0] entry_child;
     reg [61:0] entry_root;
+    reg        child_border;
+    reg        root_border;
     reg        fold_fits;
     reg        fold_keep_child;
     reg [61:0] fold_sum;
@@ -265,7 +267,7 @@
     assign level = (age < cfg_age_min) ? 4'd0 :
                    (brightness[7:4] > cfg_level_max) ? cfg_level_max :
                    brightness[7:4];
-    assign object_entry = {3'b000, persist_mean, level, brightness, age, 1'b1};
+    assign object_entry = {2'b00, root_border, persist_mean, level, brightness, age, 1'b1};
 
     // remap
 
@@ -471,10 +473,12 @@
                 end
                 2'd2: begin
                     entry_child <= st_res_rdata[61:0];
+                    child_border <= st_res_rdata[63];
                     next_parent <= uf_rdata[16*label_next[1:0] +: 9];
                 end
                 2'd3: begin
                     entry_root <= st_res_rdata[61:0];
+                    root_border <= st_res_rdata[63];
                     prev_fold <= fold_do;
                     prev_parent <= parent;
                     parent <= next_parent;
@@ -499,6 +503,7 @@
         // match of one root
         if (entry_arrives) begin
             entry_root <= st_res_rdata[61:0];
+            root_border <= st_res_rdata[63];
         end
         if (decide) begin
             no_object_q <= no_object;
@@ -564,9 +569,10 @@
     assign st_res_rlabel = (fold_active & (phase == 2'd1)) ? parent : label[8:0];
     assign st_res_wen = fold_active & (phase == 2'd1) & prev_fold;
     assign st_res_wlabel = prev_parent;
-    assign st_res_wdata = fold_fits ? {2'b00, fold_sum} :
-                          fold_keep_child ? {2'b00, entry_child} :
-                          {2'b00, entry_root};
+    // the border flag of either entry survives the fold, whichever is kept
+    assign st_res_wdata = fold_fits ? {child_border | root_border, 1'b0, fold_sum} :
+                          fold_keep_child ? {child_border | root_border, 1'b0, entry_child} :
+                          {child_border | root_border, 1'b0, entry_root};
 
     assign remap_word = {9'd0, remap_entries[27:21], 9'd0, remap_entries[20:14],
                          9'd0, remap_entries[13:7], 9'd0, remap_entries[6:0]};
--- a/rtl/lsl_stats.v
+++ b/rtl/lsl_stats.v
@@ -15,10 +15,7 @@
     input  wire        lab_first,
     input  wire [7:0]  lab_luma,
     input  wire [3:0]  lab_count,
-    // no use for the border flag until bit 63 carries it
-    // verilator lint_off UNUSEDSIGNAL
     input  wire        lab_border,
-    // verilator lint_on UNUSEDSIGNAL
     input  wire        lab_vote_valid,
     input  wire [5:0]  lab_vote_obj,
     output wire        stats_idle,
@@ -52,18 +49,22 @@
     reg [3:0]  a_count;
     reg        a_vote_valid;
     reg [5:0]  a_vote_obj;
+    reg        a_border;
     reg [8:0]  b_label;
     reg        b_first;
     reg [7:0]  b_luma;
     reg [3:0]  b_count;
     reg        b_vote_valid;
     reg [5:0]  b_vote_obj;
+    reg        b_border;
     reg [8:0]  c_label;
     reg [7:0]  c_luma;
     reg [3:0]  c_count;
     reg        c_vote_valid;
     reg [5:0]  c_vote_obj;
+    reg        c_border;
     reg [61:0] result;
+    reg        result_border;
     reg        result_saturated;
 
     // readback
@@ -105,10 +106,13 @@
     wire [5:0]  new_vote;
     wire [10:0] new_votes;
     wire [61:0] update;
+    wire        old_border;
+    wire        new_border;
 
     wire        write_any;
     wire [8:0]  write_label;
     wire [63:0] write_data;
+    wire [63:0] write_mask;
 
     assign lab_update = lab_valid & (lab_label != 9'd0);
     assign pipe_active = lab_valid | a_valid | b_valid | c_valid;
@@ -153,18 +157,22 @@
         a_count <= lab_count;
         a_vote_valid <= lab_vote_valid;
         a_vote_obj <= lab_vote_obj;
+        a_border <= lab_border;
         b_label <= a_label;
         b_first <= a_first;
         b_luma <= a_luma;
         b_count <= a_count;
         b_vote_valid <= a_vote_valid;
         b_vote_obj <= a_vote_obj;
+        b_border <= a_border;
         c_label <= b_label;
         c_luma <= b_luma;
         c_count <= b_count;
         c_vote_valid <= b_vote_valid;
         c_vote_obj <= b_vote_obj;
+        c_border <= b_border;
         result <= saturated ? entry : update;
+        result_border <= new_border;
         result_saturated <= saturated | (old_count == 11'd2046);
     end
 
@@ -223,13 +231,21 @@
 
     assign update = {new_votes, new_vote, new_persist, new_luma, new_count};
 
-    // write port: updates, else the resolver. A saturated entry is not
-    // written, so the adder output goes to the pins without a hold mux.
-    // Bits 63:62 are written zero; the border flag would be ORed into
-    // bit 63 here.
-    assign write_any = (c_valid & ~saturated) | (~c_valid & st_res_wen);
+    // border flag, kept through saturation
+    assign old_border = (c_from_bank[0] & rdata_bank0[63]) |
+                        (c_from_bank[1] & rdata_bank1[63]) |
+                        (c_from_bank[2] & rdata_bank2[63]) |
+                        (c_from_bank[3] & rdata_bank3[63]) |
+                        (c_from_result & result_border);
+    assign new_border = old_border | c_border;
+
+    // Write port: updates, else the resolver. A saturated entry is written
+    // with only bit 63 unmasked, so that it still takes the border flag
+    // while the adder output goes to the pins without a hold mux.
+    assign write_any = c_valid | st_res_wen;
     assign write_label = c_valid ? c_label : st_res_wlabel;
-    assign write_data = c_valid ? {2'b00, update} : st_res_wdata;
+    assign write_data = c_valid ? {new_border, 1'b0, update} : st_res_wdata;
+    assign write_mask = {1'b1, {63{~(c_valid & saturated)}}};
 
     lsl_rf_128x64 #(
         .READ_REG (0),
@@ -242,7 +258,7 @@
         .wen  (write_any & (write_label[1:0] == 2'd0)),
         .waddr(write_label[8:2]),
         .wdata(write_data),
-        .wmask({64{1'b1}})
+        .wmask(write_mask)
     );
 
     lsl_rf_128x64 #(
@@ -256,7 +272,7 @@
         .wen  (write_any & (write_label[1:0] == 2'd1)),
         .waddr(write_label[8:2]),
         .wdata(write_data),
-        .wmask({64{1'b1}})
+        .wmask(write_mask)
     );
 
     lsl_rf_128x64 #(
@@ -270,7 +286,7 @@
         .wen  (write_any & (write_label[1:0] == 2'd2)),
         .waddr(write_label[8:2]),
         .wdata(write_data),
-        .wmask({64{1'b1}})
+        .wmask(write_mask)
     );
 
     lsl_rf_128x64 #(
@@ -284,7 +300,7 @@
         .wen  (write_any & (write_label[1:0] == 2'd3)),
         .waddr(write_label[8:2]),
         .wdata(write_data),
-        .wmask({64{1'b1}})
+        .wmask(write_mask)
     );
 
     // readback: a request is taken on its first cycle and held requests
