// Look-ahead level packing and gain row slot state
//
// Levels arrive one cell per cycle and are shifted into a 60-bit pack
// register; every sixteenth cell, or the last cell of a row, moves the word
// into a one-word write buffer that waits for a free cycle of its memory. A
// slot becomes complete when the write of its row's last word is issued, so
// any later read of the slot sees the whole row.
module lsl_gain_fill (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        frame_start,
    input  wire        line_end,
    input  wire [11:0] cur_line,
    input  wire [10:0] geom_cells,
    input  wire [10:0] geom_rows,
    input  wire        geom_known,
    input  wire        pix_valid,
    input  wire [10:0] pix_col,
    input  wire        la_valid,
    input  wire [10:0] la_row,
    input  wire [10:0] la_col,
    input  wire [3:0]  la_level,
    output wire        la_ready,
    input  wire        write_grant,
    output reg         write_pending,
    output reg  [2:0]  write_slot,
    output reg  [6:0]  write_word,
    output reg  [63:0] write_data,
    output reg         between,
    output wire [87:0] slot_tags,
    output reg  [7:0]  slot_complete
);

    reg  [10:0] line_last_col;
    reg  [10:0] last_cell;
    reg  [11:0] last_line;
    reg         fill_ok;
    reg  [10:0] fill_row;
    reg  [10:0] fill_col;
    reg         write_last;
    reg  [59:0] pack;
    reg  [10:0] tag [0:7];
    wire [10:0] row_limit;
    wire        last_col;
    wire        word_end;
    wire        accept;
    wire        row_start;
    wire        in_order;
    wire        load_word;
    wire        frame_end;
    wire        clear_slots;
    wire        pack_clk;
    wire        word_clk;

    // geometry limits
    always @(posedge clk) begin
        if (pix_valid) begin
            line_last_col <= pix_col;
        end
    end

    // Rows filled in vertical blanking come from the map of the frame that
    // has just ended, whose width geom_cells takes only at the next frame
    // start. They end at the width of its last line, because at the old width
    // the last word of a wider row would stay unwritten in a complete slot.
    always @(posedge clk) begin
        last_cell <= between ? line_last_col : geom_cells - 11'd1;
        last_line <= {geom_rows - 11'd1, 1'b1};
    end

    // frame boundaries
    assign frame_end = line_end & geom_known & (cur_line == last_line);
    assign clear_slots = frame_end | (frame_start & ~between);

    always @(posedge clk) begin
        if (rst) begin
            between <= 1'b1;
        end else if (frame_start) begin
            between <= 1'b0;
        end else if (frame_end) begin
            between <= 1'b1;
        end
    end

    // handshake
    assign row_limit = between ? 11'd2 : cur_line[11:1] + 11'd3;
    assign last_col = geom_known & (la_col == last_cell);
    assign word_end = (la_col[3:0] == 4'hf) | last_col;
    assign la_ready = (la_row <= row_limit) & ~(write_pending & word_end);
    assign accept = la_valid & la_ready;
    assign load_word = accept & word_end;

    // row order
    assign row_start = (la_col == 11'd0);
    assign in_order = row_start | (fill_ok & (la_row == fill_row) & (la_col == fill_col));

    always @(posedge clk) begin
        if (rst) begin
            fill_ok <= 1'b0;
        end else if (accept) begin
            fill_ok <= in_order;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            fill_row <= la_row;
            fill_col <= la_col + 11'd1;
        end
    end

    // pack register
    lsl_clock_gate u_pack_gate (
        .clk        (clk),
        .enable     (accept),
        .test_enable(scan_en),
        .gated_clk  (pack_clk)
    );

    always @(posedge pack_clk) begin
        pack <= {la_level, pack[59:4]};
    end

    // write buffer
    lsl_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (load_word),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
    );

    // A row ends on cell 7 of a word when C is an odd multiple of 8. The
    // upper half of that word then repeats the lower half, which lies beyond
    // the picture and is never used.
    always @(posedge word_clk) begin
        write_slot <= la_row[2:0];
        write_word <= la_col[10:4];
        write_data[63:32] <= {la_level, pack[59:32]};
        write_data[31:0] <= la_col[3] ? pack[31:0] : {la_level, pack[59:32]};
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else if (load_word) begin
            write_pending <= 1'b1;
        end else if (write_grant) begin
            write_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst | clear_slots) begin
            write_last <= 1'b0;
        end else if (load_word) begin
            write_last <= last_col & in_order;
        end
    end

    // slot state
    always @(posedge clk) begin
        if (accept & row_start) begin
            tag[la_row[2:0]] <= la_row;
        end
    end

    always @(posedge clk) begin
        if (rst | clear_slots) begin
            slot_complete <= 8'd0;
        end else begin
            if (write_grant & write_last) begin
                slot_complete[write_slot] <= 1'b1;
            end
            if (accept & row_start) begin
                slot_complete[la_row[2:0]] <= 1'b0;
            end
        end
    end

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_tag
            assign slot_tags[11*s +: 11] = tag[s];
        end
    endgenerate

endmodule
