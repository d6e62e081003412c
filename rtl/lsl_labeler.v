// Labeler: 4-connected labels of persistent cells, one cell per cycle
//
// Each cell fetches the label word of the upper row as it arrives, looks up
// the upper label in the union-find table three cycles later, and is decided
// two cycles after that, so lab_* follow the cell by six cycles. After the
// last cell of a row the flatten takes the table ports and leaves every entry
// on its root. After the last row the resolver owns the table until the next
// frame start.
module lsl_labeler (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        frame_start,
    input  wire        frame_abort,
    input  wire        cell_valid,
    input  wire [10:0] cell_col,
    input  wire [10:0] cell_row,
    input  wire        cell_last_col,
    input  wire        cell_last_row,
    input  wire [7:0]  cell_luma,
    input  wire [3:0]  cell_count,
    input  wire        cell_persistent,
    input  wire        cell_border,
    input  wire        cell_vote_valid,
    input  wire [5:0]  cell_vote_obj,
    input  wire        cells_done,
    output reg         lab_valid,
    output reg  [8:0]  lab_label,
    output reg         lab_first,
    output reg  [10:0] lab_col,
    output reg  [10:0] lab_row,
    output reg         lab_last_col,
    output reg         lab_last_row,
    output reg  [7:0]  lab_luma,
    output reg  [3:0]  lab_count,
    output reg         lab_border,
    output reg         lab_vote_valid,
    output reg  [5:0]  lab_vote_obj,
    output reg         label_done,
    output wire        completion_done,
    output wire [9:0]  labels_used,
    output reg         queue_overflow,
    output reg         label_exhaust,
    output reg         flatten_late,
    input  wire        uf_res_ren,
    input  wire [6:0]  uf_res_raddr,
    output wire [63:0] uf_rdata,
    input  wire        uf_res_wen,
    input  wire [6:0]  uf_res_waddr,
    input  wire [63:0] uf_res_wdata,
    input  wire [63:0] uf_res_wmask
);

    wire frame_clear = frame_start | frame_abort;

    // cell pipeline
    localparam CELL_BITS = 45;

    wire [CELL_BITS-1:0] cell_in = {cell_persistent, cell_last_row, cell_last_col, cell_row, cell_col, cell_luma, cell_count, cell_border, cell_vote_valid, cell_vote_obj};

    reg                  s1_valid;
    reg                  s2_valid;
    reg                  s3_valid;
    reg                  s4_valid;
    reg                  s5_valid;
    reg  [CELL_BITS-1:0] s1_cell;
    reg  [CELL_BITS-1:0] s2_cell;
    reg  [CELL_BITS-1:0] s3_cell;
    reg  [CELL_BITS-1:0] s4_cell;
    reg  [CELL_BITS-1:0] s5_cell;
    reg  [8:0]           s4_upper;
    reg  [8:0]           s5_upper;

    always @(posedge clk) begin
        if (rst | frame_clear) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s1_valid <= cell_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    always @(posedge clk) begin
        s1_cell <= cell_in;
        s2_cell <= s1_cell;
        s3_cell <= s2_cell;
        s4_cell <= s3_cell;
        s5_cell <= s4_cell;
    end

    wire [10:0] s3_row = s3_cell[41:31];
    wire [2:0]  s3_col_lane = s3_cell[22:20];
    wire        s5_persistent = s5_cell[44];
    wire        s5_last_row = s5_cell[43];
    wire        s5_last_col = s5_cell[42];

    // upper label word, fetched with the first cell of every word
    wire [127:0] row0_rdata;
    wire [127:0] row1_rdata;
    wire [127:0] pack_word;
    wire         upper_fetch = cell_valid & (cell_row != 11'd0) & (cell_col[2:0] == 3'd0);
    reg          pack_write;
    reg          pack_row;
    reg  [7:0]   pack_addr;
    wire         row0_read = upper_fetch & cell_row[0];
    wire         row1_read = upper_fetch & ~cell_row[0];
    wire         row0_write = pack_write & ~pack_row;
    wire         row1_write = pack_write & pack_row;

    lsl_sram_256x128 u_label_row0 (
        .clk  (clk),
        .req  (row0_read | row0_write),
        .write(row0_write),
        .addr (row0_write ? pack_addr : cell_col[10:3]),
        .wdata(pack_word),
        .rdata(row0_rdata)
    );

    lsl_sram_256x128 u_label_row1 (
        .clk  (clk),
        .req  (row1_read | row1_write),
        .write(row1_write),
        .addr (row1_write ? pack_addr : cell_col[10:3]),
        .wdata(pack_word),
        .rdata(row1_rdata)
    );

    wire [127:0] upper_word = s3_row[0] ? row0_rdata : row1_rdata;
    wire [8:0]   upper_pick = upper_word[{s3_col_lane, 4'd0} +: 9];
    wire         upper_exists = s3_valid & (s3_row != 11'd0);

    wire [8:0]   upper_label = upper_exists ? upper_pick : 9'd0;

    always @(posedge clk) begin
        s4_upper <= upper_label;
        s5_upper <= s4_upper;
    end

    // union-find table and its owners
    reg          resolver_owns;
    wire [63:0]  table_rdata;
    wire         flatten_busy;
    wire         flatten_ren;
    wire [6:0]   flatten_raddr;
    wire         flatten_wen;
    wire [8:0]   flatten_wlabel;
    wire [8:0]   flatten_wvalue;
    wire         decide_wen;
    wire [6:0]   decide_waddr;
    wire [63:0]  decide_wdata;
    wire [63:0]  decide_wmask;
    wire [63:0]  flatten_wdata = {4{7'd0, flatten_wvalue}};
    wire [63:0]  flatten_wmask = {48'd0, 16'hffff} << {flatten_wlabel[1:0], 4'd0};
    wire         decide_ren = (upper_label != 9'd0);

    wire         table_ren = resolver_owns ? uf_res_ren : (flatten_busy ? flatten_ren : decide_ren);
    wire [6:0]   table_raddr = resolver_owns ? uf_res_raddr : (flatten_busy ? flatten_raddr : upper_label[8:2]);
    wire         table_wen = resolver_owns ? uf_res_wen : (flatten_busy ? flatten_wen : decide_wen);
    wire [6:0]   table_waddr = resolver_owns ? uf_res_waddr : (flatten_busy ? flatten_wlabel[8:2] : decide_waddr);
    wire [63:0]  table_wdata = resolver_owns ? uf_res_wdata : (flatten_busy ? flatten_wdata : decide_wdata);
    wire [63:0]  table_wmask = resolver_owns ? uf_res_wmask : (flatten_busy ? flatten_wmask : decide_wmask);

    lsl_rf_128x64 #(
        .READ_REG (0),
        .WRITE_REG(1)
    ) u_uf_table (
        .clk  (clk),
        .ren  (table_ren),
        .raddr(table_raddr),
        .rdata(table_rdata),
        .wen  (table_wen),
        .waddr(table_waddr),
        .wdata(table_wdata),
        .wmask(table_wmask)
    );

    assign uf_rdata = table_rdata;

    // decision
    wire [8:0] label;
    wire       label_new;
    wire       label_missing;
    wire       push;
    wire [8:0] push_left;
    wire [8:0] push_upper;
    wire       row_end;
    wire [8:0] used;

    lsl_label_decide u_decide (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .frame_clear    (frame_clear),
        .cell_valid     (s5_valid),
        .cell_persistent(s5_persistent),
        .cell_last_col  (s5_last_col),
        .upper_label    (s5_upper),
        .table_rdata    (table_rdata),
        .label          (label),
        .label_new      (label_new),
        .label_missing  (label_missing),
        .table_wen      (decide_wen),
        .table_waddr    (decide_waddr),
        .table_wdata    (decide_wdata),
        .table_wmask    (decide_wmask),
        .push           (push),
        .push_left      (push_left),
        .push_upper     (push_upper),
        .row_end        (row_end),
        .labels_used    (used)
    );

    assign labels_used = {1'b0, used};

    // labelled stream
    always @(posedge clk) begin
        if (rst | frame_clear) begin
            lab_valid <= 1'b0;
        end else begin
            lab_valid <= s5_valid;
        end
    end

    // Fields are zero between cells, so that lab_* never carry unknown data.
    always @(posedge clk) begin
        lab_label <= label;
        lab_first <= label_new;
        lab_last_row <= s5_valid & s5_last_row;
        lab_last_col <= s5_valid & s5_last_col;
        lab_row <= s5_valid ? s5_cell[41:31] : 11'd0;
        lab_col <= s5_valid ? s5_cell[30:20] : 11'd0;
        lab_luma <= s5_valid ? s5_cell[19:12] : 8'd0;
        lab_count <= s5_valid ? s5_cell[11:8] : 4'd0;
        lab_border <= s5_valid & s5_cell[7];
        lab_vote_valid <= s5_valid & s5_cell[6];
        lab_vote_obj <= s5_valid ? s5_cell[5:0] : 6'd0;
    end

    // Row pack, one gated lane per column of the word. The lanes load from
    // lab_label to keep them off the decision path, so the word is written
    // one cycle after its last label leaves.
    always @(posedge clk) begin
        if (rst | frame_clear) begin
            pack_write <= 1'b0;
        end else begin
            pack_write <= lab_valid & ((lab_col[2:0] == 3'd7) | lab_last_col);
        end
    end

    always @(posedge clk) begin
        pack_row <= lab_row[0];
        pack_addr <= lab_col[10:3];
    end

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_pack
            reg  [8:0] pack_label;
            wire       pack_clk;

            lsl_clock_gate u_pack_gate (
                .clk        (clk),
                .enable     (lab_valid & (lab_col[2:0] == lane)),
                .test_enable(scan_en),
                .gated_clk  (pack_clk)
            );

            always @(posedge pack_clk) begin
                pack_label <= lab_label;
            end

            assign pack_word[16*lane+15:16*lane] = {7'd0, pack_label};
        end
    endgenerate

    // merge queue and flatten
    wire       queue_full;
    wire [4:0] queue_count;
    wire [4:0] key_index;
    wire [8:0] key_label;
    wire       key_write;
    wire [4:0] key_write_index;
    wire [8:0] key_root;
    wire       union_step;
    wire [3:0] union_pair;
    wire       union_differs;
    wire [8:0] find_label;
    wire       find_hit;
    wire [8:0] find_root;
    wire       flatten_done;
    wire       late_cell = cell_valid & flatten_busy;

    lsl_merge_queue u_queue (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .clear          (frame_clear | flatten_done | late_cell),
        .push           (push),
        .push_left      (push_left),
        .push_upper     (push_upper),
        .full           (queue_full),
        .count          (queue_count),
        .key_index      (key_index),
        .key_label      (key_label),
        .key_write      (key_write),
        .key_write_index(key_write_index),
        .key_root       (key_root),
        .union_step     (union_step),
        .union_pair     (union_pair),
        .union_differs  (union_differs),
        .find_label     (find_label),
        .find_hit       (find_hit),
        .find_root      (find_root)
    );

    lsl_flatten u_flatten (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .start          (row_end),
        .abort          (frame_clear | late_cell),
        .last_label     (used),
        .queue_count    (queue_count),
        .busy           (flatten_busy),
        .done           (flatten_done),
        .table_ren      (flatten_ren),
        .table_raddr    (flatten_raddr),
        .table_rdata    (table_rdata),
        .table_wen      (flatten_wen),
        .table_wlabel   (flatten_wlabel),
        .table_wvalue   (flatten_wvalue),
        .key_index      (key_index),
        .key_label      (key_label),
        .key_write      (key_write),
        .key_write_index(key_write_index),
        .key_root       (key_root),
        .union_step     (union_step),
        .union_pair     (union_pair),
        .union_differs  (union_differs),
        .find_label     (find_label),
        .find_hit       (find_hit),
        .find_root      (find_root)
    );

    // end of the frame
    // The edge unit's last cell of the frame sets last_row_seen as it
    // enters. The row before has ended its flatten by then, so only the last
    // row's flatten clears it. The completion ends when that cell is in s5,
    // the last stage that a frame start clears, because a frame start in
    // that cycle or earlier cuts off the map's last records.
    reg last_row_seen;

    always @(posedge clk) begin
        if (rst | frame_clear | flatten_done) begin
            last_row_seen <= 1'b0;
        end else if (cells_done) begin
            last_row_seen <= 1'b1;
        end
    end

    assign completion_done = last_row_seen & s5_valid & s5_last_col;

    always @(posedge clk) begin
        if (rst | frame_clear) begin
            resolver_owns <= 1'b0;
            label_done <= 1'b0;
        end else begin
            resolver_owns <= resolver_owns | (flatten_done & last_row_seen);
            label_done <= flatten_done & last_row_seen;
        end
    end

    // status pulses
    always @(posedge clk) begin
        if (rst | frame_clear) begin
            queue_overflow <= 1'b0;
            label_exhaust <= 1'b0;
            flatten_late <= 1'b0;
        end else begin
            queue_overflow <= push & queue_full;
            label_exhaust <= label_missing;
            flatten_late <= late_cell;
        end
    end

endmodule
