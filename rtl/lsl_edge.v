// Edge unit: luma line buffer, Sobel gradient and cell completion
//
// Every beat writes its two luma values into the row memory of its line, and
// the gradient of the previous line is computed from the two row memories
// with the current beat as the line below. On odd lines the top halves of the
// cells go to the pair row, and on even lines each cell completes against its
// top half and the completion record. After frame_end a sequencer replays the
// last line from the row memories, so the last cell row completes in blanking.
module lsl_edge (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        line_active,
    input  wire [59:0] pix_rgb,
    input  wire [10:0] pix_col,
    input  wire [11:0] pix_line,
    input  wire        frame_start,
    input  wire        line_end,
    input  wire        frame_end,
    input  wire [10:0] last_col,
    input  wire        last_line_odd,
    input  wire [7:0]  cfg_edge_threshold,
    input  wire [3:0]  cfg_persist_threshold,
    input  wire        comp_ready,
    input  wire        map_valid,
    input  wire [3:0]  comp_count,
    input  wire        comp_vote_valid,
    input  wire [5:0]  comp_vote_obj,
    output wire        comp_take,
    output reg         cell_valid,
    output reg  [10:0] cell_col,
    output reg  [10:0] cell_row,
    output reg         cell_last_col,
    output reg         cell_last_row,
    output reg  [7:0]  cell_luma,
    output reg  [3:0]  cell_count,
    output reg         cell_persistent,
    output reg         cell_border,
    output reg         cell_vote_valid,
    output reg  [5:0]  cell_vote_obj,
    output reg         completion_done
);

    // last row replay
    reg        tail_run;
    reg [10:0] tail_col;
    reg [10:0] tail_limit;

    wire        tail_beat = (frame_end | tail_run) & ~frame_start;
    wire [10:0] tail_last_col = frame_end ? last_col : tail_limit;
    wire        tail_done = tail_col == tail_last_col;

    always @(posedge clk) begin
        if (rst | frame_start) begin
            tail_run <= 1'b0;
            tail_col <= 11'd0;
        end else if (tail_beat) begin
            tail_run <= ~tail_done;
            tail_col <= tail_done ? 11'd0 : tail_col + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (frame_end) begin
            tail_limit <= last_col;
        end
    end

    // stage 0: beat kind and row memory reads
    // The line above shares its memory with the line being written. Word k is
    // read at stage 0 of beat 8k and rewritten at stage 2 of beat 8k+7, so the
    // read always comes first.
    wire        work_s0 = (line_active & (pix_line != 12'd0)) | tail_beat;
    wire [10:0] col_s0 = tail_beat ? tail_col : pix_col;
    wire        center_odd_s0 = tail_beat ? last_line_odd : ~pix_line[0];
    wire        top_s0 = ~tail_beat & (pix_line == 12'd1);
    wire        complete_s0 = tail_beat | ~pix_line[0];
    wire        word_read = work_s0 & (col_s0[2:0] == 3'd0);
    wire        row0_read = word_read & (center_odd_s0 ? ~top_s0 : 1'b1);
    wire        row1_read = word_read & (center_odd_s0 ? 1'b1 : ~top_s0);

    reg         stream_s1;
    reg         stream_s2;
    reg         work_s1;
    reg         work_s2;
    reg         work_s3;
    reg         work_s4;
    reg         work_s5;
    reg         work_s6;
    reg         work_s7;
    reg [10:0]  col_s1;
    reg [10:0]  col_s2;
    reg [10:0]  col_s3;
    reg         line_odd_s1;
    reg         line_odd_s2;
    reg         center_odd_s1;
    reg         center_odd_s2;
    reg         center_odd_s3;
    reg         top_s1;
    reg         top_s2;
    reg         top_s3;
    reg         top_s4;
    reg         top_s5;
    reg         complete_s1;
    reg         complete_s2;
    reg         complete_s3;
    reg         complete_s4;
    reg         complete_s5;
    reg         complete_s6;
    reg         complete_s7;
    reg         tail_s1;
    reg         tail_s2;
    reg         tail_s3;
    reg         tail_s4;
    reg         tail_s5;
    reg         tail_s6;
    reg         tail_s7;
    reg         tail_done_s1;
    reg         last_s2;
    reg         last_s3;
    reg         last_s4;
    reg         last_s5;
    reg         last_s6;
    reg         last_s7;
    reg         first_s4;
    reg         first_s5;
    reg         word_start_s4;
    reg         word_start_s5;
    reg         word_start_s6;

    // valid bits, cleared by a frame start
    always @(posedge clk) begin
        if (rst) begin
            stream_s1 <= 1'b0;
            stream_s2 <= 1'b0;
        end else begin
            stream_s1 <= line_active;
            stream_s2 <= stream_s1;
        end
    end

    always @(posedge clk) begin
        if (rst | frame_start) begin
            work_s1 <= 1'b0;
            work_s2 <= 1'b0;
            work_s3 <= 1'b0;
            work_s4 <= 1'b0;
            work_s5 <= 1'b0;
            work_s6 <= 1'b0;
            work_s7 <= 1'b0;
        end else begin
            work_s1 <= work_s0;
            work_s2 <= work_s1;
            work_s3 <= work_s2;
            work_s4 <= work_s3;
            work_s5 <= work_s4;
            work_s6 <= work_s5;
            work_s7 <= work_s6;
        end
    end

    // beat attributes
    always @(posedge clk) begin
        col_s1 <= col_s0;
        line_odd_s1 <= pix_line[0];
        center_odd_s1 <= center_odd_s0;
        top_s1 <= top_s0;
        complete_s1 <= complete_s0;
        tail_s1 <= tail_beat;
        tail_done_s1 <= tail_done;

        col_s2 <= col_s1;
        line_odd_s2 <= line_odd_s1;
        center_odd_s2 <= center_odd_s1;
        top_s2 <= top_s1;
        complete_s2 <= complete_s1;
        tail_s2 <= tail_s1;
        last_s2 <= tail_s1 ? tail_done_s1 : line_end;

        col_s3 <= col_s2;
        center_odd_s3 <= center_odd_s2;
        top_s3 <= top_s2;
        complete_s3 <= complete_s2;
        tail_s3 <= tail_s2;
        last_s3 <= last_s2;

        first_s4 <= col_s3 == 11'd0;
        word_start_s4 <= col_s3[2:0] == 3'd0;
        top_s4 <= top_s3;
        complete_s4 <= complete_s3;
        tail_s4 <= tail_s3;
        last_s4 <= last_s3;

        first_s5 <= first_s4;
        word_start_s5 <= word_start_s4;
        top_s5 <= top_s4;
        complete_s5 <= complete_s4;
        tail_s5 <= tail_s4;
        last_s5 <= last_s4;

        word_start_s6 <= word_start_s5;
        complete_s6 <= complete_s5;
        tail_s6 <= tail_s5;
        last_s6 <= last_s5;

        complete_s7 <= complete_s6;
        tail_s7 <= tail_s6;
        last_s7 <= last_s6;
    end

    // stages 1 and 2: luma
    wire [7:0] luma_left;
    wire [7:0] luma_right;

    lsl_luma u_luma_left (
        .clk (clk),
        .rgb (pix_rgb[29:0]),
        .luma(luma_left)
    );

    lsl_luma u_luma_right (
        .clk (clk),
        .rgb (pix_rgb[59:30]),
        .luma(luma_right)
    );

    wire [15:0] luma_pair = {luma_right, luma_left};

    // luma line pack, written every eighth beat
    wire        luma_pack_clk;
    reg [111:0] luma_pack;

    lsl_clock_gate u_gate_luma_pack (
        .clk        (clk),
        .enable     (stream_s2),
        .test_enable(scan_en),
        .gated_clk  (luma_pack_clk)
    );

    always @(posedge luma_pack_clk) begin
        luma_pack <= {luma_pair, luma_pack[111:16]};
    end

    wire         luma_write = stream_s2 & (col_s2[2:0] == 3'd7);
    wire         row0_write = luma_write & ~line_odd_s2;
    wire         row1_write = luma_write & line_odd_s2;
    wire [127:0] luma_word = {luma_pair, luma_pack};
    wire [127:0] row0_rdata;
    wire [127:0] row1_rdata;

    lsl_sram_256x128 u_luma_row0 (
        .clk  (clk),
        .req  (row0_read | row0_write),
        .write(row0_write),
        .addr (row0_write ? col_s2[10:3] : col_s0[10:3]),
        .wdata(luma_word),
        .rdata(row0_rdata)
    );

    lsl_sram_256x128 u_luma_row1 (
        .clk  (clk),
        .req  (row1_read | row1_write),
        .write(row1_write),
        .addr (row1_write ? col_s2[10:3] : col_s0[10:3]),
        .wdata(luma_word),
        .rdata(row1_rdata)
    );

    // stages 3 and 4: row words in, one pair per beat out
    wire        line_load = work_s3 & (col_s3[2:0] == 3'd0);
    wire        line_rows_clk;
    reg [127:0] above_row;
    reg [127:0] center_row;

    lsl_clock_gate u_gate_line_rows (
        .clk        (clk),
        .enable     (line_load | work_s4),
        .test_enable(scan_en),
        .gated_clk  (line_rows_clk)
    );

    always @(posedge line_rows_clk) begin
        if (line_load) begin
            above_row <= center_odd_s3 ? row0_rdata : row1_rdata;
            center_row <= center_odd_s3 ? row1_rdata : row0_rdata;
        end else begin
            above_row <= {16'd0, above_row[127:16]};
            center_row <= {16'd0, center_row[127:16]};
        end
    end

    // three-beat window in stages 4 to 6
    reg [15:0] below_s3;
    reg [15:0] below_s4;
    reg [15:0] below_s5;
    reg [7:0]  below_s6;
    reg [15:0] above_s5;
    reg [7:0]  above_s6;
    reg [15:0] center_s5;
    reg [15:0] center_s6;
    reg [15:0] center_s7;

    always @(posedge clk) begin
        below_s3 <= luma_pair;
        below_s4 <= below_s3;
        below_s5 <= below_s4;
        below_s6 <= below_s5[15:8];
        above_s5 <= above_row[15:0];
        above_s6 <= above_s5[15:8];
        center_s5 <= center_row[15:0];
        center_s6 <= center_s5;
        center_s7 <= center_s6;
    end

    // stage 5: replicate the picture border
    wire [7:0]  above_next = top_s5 ? center_row[7:0] : above_row[7:0];
    wire [15:0] above_cur = top_s5 ? center_s5 : above_s5;
    wire [7:0]  above_prev = top_s5 ? center_s6[15:8] : above_s6;
    wire [7:0]  below_next = tail_s5 ? center_row[7:0] : below_s4[7:0];
    wire [15:0] below_cur = tail_s5 ? center_s5 : below_s5;
    wire [7:0]  below_prev = tail_s5 ? center_s6[15:8] : below_s6;

    wire [7:0] above_m1 = first_s5 ? above_cur[7:0] : above_prev;
    wire [7:0] above_p2 = last_s5 ? above_cur[15:8] : above_next;
    wire [7:0] center_m1 = first_s5 ? center_s5[7:0] : center_s6[15:8];
    wire [7:0] center_p2 = last_s5 ? center_s5[15:8] : center_row[7:0];
    wire [7:0] below_m1 = first_s5 ? below_cur[7:0] : below_prev;
    wire [7:0] below_p2 = last_s5 ? below_cur[15:8] : below_next;

    // stages 6 and 7: gradient of both pixels
    wire edge_left;
    wire edge_right;

    lsl_sobel u_sobel_left (
        .clk        (clk),
        .threshold  (cfg_edge_threshold),
        .above_left (above_m1),
        .above      (above_cur[7:0]),
        .above_right(above_cur[15:8]),
        .left       (center_m1),
        .right      (center_s5[15:8]),
        .below_left (below_m1),
        .below      (below_cur[7:0]),
        .below_right(below_cur[15:8]),
        .edge_flag  (edge_left)
    );

    lsl_sobel u_sobel_right (
        .clk        (clk),
        .threshold  (cfg_edge_threshold),
        .above_left (above_cur[7:0]),
        .above      (above_cur[15:8]),
        .above_right(above_p2),
        .left       (center_s5[7:0]),
        .right      (center_p2),
        .below_left (below_cur[7:0]),
        .below      (below_cur[15:8]),
        .below_right(below_p2),
        .edge_flag  (edge_right)
    );

    // stage 7: cell position
    reg [10:0] col_s7;
    reg [10:0] row_s7;

    // A frame start cuts a replay short, and its cell in this stage must not
    // follow the frame start on the cell stream.
    wire completes = work_s7 & complete_s7 & ~frame_start;

    always @(posedge clk) begin
        if (rst | frame_start) begin
            col_s7 <= 11'd0;
            row_s7 <= 11'd0;
        end else if (work_s7) begin
            col_s7 <= last_s7 ? 11'd0 : col_s7 + 11'd1;
            if (completes & last_s7) begin
                row_s7 <= row_s7 + 11'd1;
            end
        end
    end

    // stage 7: half cells, packed on odd lines and read back on even lines
    wire [8:0]  half_sum = {1'b0, center_s7[7:0]} + {1'b0, center_s7[15:8]};
    wire        half_edge = edge_left | edge_right;
    wire [9:0]  half_cell = {half_edge, half_sum};
    wire        pair_read = work_s3 & (col_s3[2:0] == 3'd0) & complete_s3;
    wire        pair_load = work_s6 & word_start_s6 & complete_s6;
    wire        pair_write = work_s7 & ~complete_s7 & (col_s7[2:0] == 3'd7);
    wire        pair_clk;
    reg [79:0]  pair_word;
    wire [79:0] pair_unpacked;
    wire [127:0] pair_packed;
    // Bits 15:10 of every cell are zero in the pair row and are not read back.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] pair_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : pair_cells
            assign pair_unpacked[10*index+9:10*index] = pair_rdata[16*index+9:16*index];
            if (index < 7) begin : held
                assign pair_packed[16*index+15:16*index] = {6'd0, pair_word[10*index+19:10*index+10]};
            end else begin : newest
                assign pair_packed[16*index+15:16*index] = {6'd0, half_cell};
            end
        end
    endgenerate

    lsl_sram_256x128 u_pair_row (
        .clk  (clk),
        .req  (pair_read | pair_write),
        .write(pair_write),
        .addr (pair_write ? col_s7[10:3] : col_s3[10:3]),
        .wdata(pair_packed),
        .rdata(pair_rdata)
    );

    lsl_clock_gate u_gate_pair (
        .clk        (clk),
        .enable     (pair_load | work_s7),
        .test_enable(scan_en),
        .gated_clk  (pair_clk)
    );

    always @(posedge pair_clk) begin
        if (pair_load) begin
            pair_word <= pair_unpacked;
        end else begin
            pair_word <= {half_cell, pair_word[79:10]};
        end
    end

    // stage 7: completed cell
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] cell_sum = {1'b0, pair_word[8:0]} + {1'b0, half_sum};
    /* verilator lint_on UNUSEDSIGNAL */
    wire       cell_edge = pair_word[9] | half_edge;
    wire       record_valid = comp_ready & map_valid;
    wire [3:0] old_count = record_valid ? comp_count : 4'd0;
    wire       vote_valid = record_valid & comp_vote_valid;
    wire [3:0] raised = (old_count == 4'd15) ? 4'd15 : old_count + 4'd1;
    wire [3:0] lowered = (old_count == 4'd0) ? 4'd0 : old_count - 4'd1;
    wire [3:0] new_count = cell_edge ? raised : lowered;
    wire       at_border = (col_s7 == 11'd0) | last_s7 | (row_s7 == 11'd0) | tail_s7;

    assign comp_take = completes;

    always @(posedge clk) begin
        if (rst) begin
            cell_valid <= 1'b0;
            completion_done <= 1'b0;
        end else begin
            cell_valid <= completes;
            completion_done <= completes & tail_s7 & last_s7;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cell_col <= 11'd0;
            cell_row <= 11'd0;
            cell_last_col <= 1'b0;
            cell_last_row <= 1'b0;
            cell_luma <= 8'd0;
            cell_count <= 4'd0;
            cell_persistent <= 1'b0;
            cell_border <= 1'b0;
            cell_vote_valid <= 1'b0;
            cell_vote_obj <= 6'd0;
        end else if (completes) begin
            cell_col <= col_s7;
            cell_row <= row_s7;
            cell_last_col <= last_s7;
            cell_last_row <= tail_s7;
            cell_luma <= cell_sum[9:2];
            cell_count <= new_count;
            cell_persistent <= new_count >= cfg_persist_threshold;
            cell_border <= at_border;
            cell_vote_valid <= vote_valid;
            cell_vote_obj <= vote_valid ? comp_vote_obj : 6'd0;
        end
    end

endmodule
