// Label decision of one cell per cycle
//
// The cell takes its label from the run label X (left neighbour), the upper
// label U and Y, the parent of U from the raw table read in this cycle. Two
// different unflagged roots are linked at once, the larger under the smaller.
// Every other unequal pair goes to the merge queue. The table still misses
// the links written in the two previous cycles, so U is compared with their
// children and the newer link's parent replaces the read on a match.
module lsl_label_decide (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        frame_clear,
    input  wire        cell_valid,
    input  wire        cell_persistent,
    input  wire        cell_last_col,
    input  wire [8:0]  upper_label,
    input  wire [63:0] table_rdata,
    output wire [8:0]  label,
    output wire        label_new,
    output wire        label_missing,
    output wire        table_wen,
    output wire [6:0]  table_waddr,
    output wire [63:0] table_wdata,
    output wire [63:0] table_wmask,
    output reg         push,
    output reg  [8:0]  push_left,
    output reg  [8:0]  push_upper,
    output reg         row_end,
    output reg  [8:0]  labels_used
);

    reg  [8:0] run_label;
    reg        run_linked;
    reg        link1;
    reg        link2;
    reg  [8:0] child1;
    reg  [8:0] child2;
    reg  [8:0] parent1;
    reg  [8:0] parent2;
    wire       raw_flag;

    // inputs known before the read data
    wire       active = cell_valid & cell_persistent;
    wire       run_zero = (run_label == 9'd0);
    wire       upper_zero = (upper_label == 9'd0);
    wire       hit1 = link1 & (upper_label == child1);
    wire       hit2 = link2 & (upper_label == child2);
    wire       run_eq_parent1 = (run_label == parent1);
    wire       run_eq_parent2 = (run_label == parent2);
    wire       run_gt_parent1 = (run_label > parent1);
    wire       run_gt_parent2 = (run_label > parent2);
    wire [8:0] fresh_label = labels_used + 9'd1;
    wire       available = (labels_used != 9'd511);

    // raw parent of U
    wire [8:0] raw_parent = table_rdata[{upper_label[1:0], 4'd0} +: 9];
    wire       raw_linked = raw_flag | (link1 & (child1 == raw_parent));
    wire       run_eq_raw = (run_label == raw_parent);
    wire       run_gt_raw = (run_label > raw_parent);

    // Bypass of the two previous links. A parent taken from the bypass counts
    // as unflagged. It was a root when it was linked, and a link of it in the
    // next cycle would need the upper labels of one run to rise again.
    wire [8:0] root = hit1 ? parent1 : (hit2 ? parent2 : raw_parent);
    wire       root_linked = ~hit1 & ~hit2 & raw_linked;
    wire       same = hit1 ? run_eq_parent1 : (hit2 ? run_eq_parent2 : run_eq_raw);
    wire       run_larger = hit1 ? run_gt_parent1 : (hit2 ? run_gt_parent2 : run_gt_raw);

    // cases
    wire       open_run = active & run_zero & upper_zero;
    wire       take_root = active & run_zero & ~upper_zero;
    wire       meet = active & ~run_zero & ~upper_zero & ~same;
    wire       link = meet & ~run_linked & ~root_linked;
    wire       queue = meet & (run_linked | root_linked);
    wire       use_root = take_root | (link & run_larger);
    wire       keep_run = active & ~run_zero;

    assign label_new = open_run & available;
    assign label_missing = open_run & ~available;
    assign label = label_new ? fresh_label : (use_root ? root : (keep_run ? run_label : 9'd0));

    // table write: a new label's own entry, or the child of a link
    wire [8:0]  child = run_larger ? run_label : root;
    wire [8:0]  parent = run_larger ? root : run_label;
    wire [63:0] fresh_mask = {48'd0, 16'hffff} << {fresh_label[1:0], 4'd0};
    wire [63:0] run_mask = {48'd0, 16'hffff} << {run_label[1:0], 4'd0};
    wire [63:0] root_mask = {48'd0, 16'hffff} << {root[1:0], 4'd0};
    wire [8:0]  value = run_zero ? fresh_label : parent;

    // Both lane masks are decoded before the compare settles, which only
    // selects one of them.
    assign table_wen = label_new | link;
    assign table_waddr = run_zero ? fresh_label[8:2] : child[8:2];
    assign table_wdata = {4{7'd0, value}};
    assign table_wmask = run_zero ? fresh_mask : (run_larger ? run_mask : root_mask);

    // run state
    always @(posedge clk) begin
        if (rst | frame_clear) begin
            run_label <= 9'd0;
            run_linked <= 1'b0;
            labels_used <= 9'd0;
        end else if (cell_valid) begin
            run_label <= cell_last_col ? 9'd0 : label;
            run_linked <= ~cell_last_col & (take_root ? root_linked : (keep_run & ~link & run_linked));
            labels_used <= labels_used + {8'd0, label_new};
        end
    end

    // links of the two previous cycles
    always @(posedge clk) begin
        if (rst | frame_clear) begin
            link1 <= 1'b0;
            link2 <= 1'b0;
            row_end <= 1'b0;
            push <= 1'b0;
        end else begin
            link1 <= link;
            link2 <= link1;
            row_end <= cell_valid & cell_last_col;
            push <= queue;
        end
    end

    always @(posedge clk) begin
        child1 <= child;
        parent1 <= parent;
        child2 <= child1;
        parent2 <= parent1;
        push_left <= run_label;
        push_upper <= root;
    end

    // A link enters the flags one cycle late, and raw_linked covers that cycle.
    lsl_label_flags u_flags (
        .clk       (clk),
        .scan_en   (scan_en),
        .clear     (rst | frame_clear | row_end),
        .set       (link1),
        .set_label (child1),
        .look_label(raw_parent),
        .look_flag (raw_flag)
    );

endmodule
