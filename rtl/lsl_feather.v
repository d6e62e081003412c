// Feathered attenuation level of each pixel beat
//
// Every window row keeps the word of its gain row slot that holds the
// current column and the word after it, so all rows switch words in the
// same cycle while their reads are spread over the first phases of each
// 16-column group. In horizontal blanking the first two words of every
// eligible row are fetched for the next line. Column sums of the window
// rows pass through a five-column shift register, and the level follows
// three cycles after the beat.
module lsl_feather #(
    parameter FEATHER_ROWS = 5
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         pix_valid,
    input  wire         pix_ls,
    input  wire [10:0]  pix_col,
    input  wire         frame_start,
    input  wire         frame_same_size,
    input  wire [11:0]  cur_line,
    input  wire [10:0]  geom_cells,
    input  wire [10:0]  geom_rows,
    input  wire         geom_known,
    input  wire         between,
    input  wire [87:0]  slot_tags,
    input  wire [7:0]   slot_complete,
    output reg  [3:0]   rd_req,
    output reg  [31:0]  rd_addr,
    input  wire [255:0] rd_data,
    output reg  [3:0]   level
);

    localparam HALF = (FEATHER_ROWS - 1) / 2;
    localparam [13:0] DIVIDE = (FEATHER_ROWS == 3) ? 14'd69 : 14'd41;

    reg  [10:0] next_row;
    reg         next_second;
    reg  [10:0] col_limit;
    reg  [10:0] ecol;
    reg         ecol_ok;
    reg  [34:0] column_sums;
    reg  [8:0]  window_sum;
    reg  [27:0] issue;
    reg  [27:0] pipe1;
    reg  [27:0] pipe2;
    reg  [27:0] pipe3;
    reg  [FEATHER_ROWS-1:0]    grant;
    reg  [FEATHER_ROWS-1:0]    land_cur;
    reg  [FEATHER_ROWS-1:0]    land_next;
    reg  [FEATHER_ROWS-1:0]    land_have;
    reg  [64*FEATHER_ROWS-1:0] land_data;
    reg  [6:0]  sum_e;
    reg  [6:0]  sum_0;
    reg  [6:0]  sum_1;
    wire [FEATHER_ROWS-1:0]    req;
    wire [2*FEATHER_ROWS-1:0]  req_macro;
    wire [8*FEATHER_ROWS-1:0]  req_addr;
    wire [FEATHER_ROWS-1:0]    req_cur;
    wire [FEATHER_ROWS-1:0]    req_have;
    wire [FEATHER_ROWS-1:0]    req_gen;
    wire [4*FEATHER_ROWS-1:0]  level_e;
    wire [4*FEATHER_ROWS-1:0]  level_0;
    wire [4*FEATHER_ROWS-1:0]  level_1;
    wire        first;
    wire        frame_ok;
    wire        word_step;
    wire        line_phase_ok;
    wire [11:0] next_line;
    wire [6:0]  line_word;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] scaled_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    integer     i;
    integer     j;
    integer     m;
    integer     n;
    integer     p;
    integer     q;
    integer     s;

    assign first = pix_valid & pix_ls;
    assign frame_ok = ~(frame_start ^ between);
    assign word_step = pix_valid & (ecol[3:0] == 4'hf);
    assign line_phase_ok = pix_valid & (ecol[10:4] != 7'd0);
    assign line_word = ecol[10:4] + 7'd1;

    // pixel row of the next line
    assign next_line = cur_line + 12'd1;

    always @(posedge clk) begin
        if (rst) begin
            next_row <= 11'd0;
            next_second <= 1'b0;
        end else begin
            next_row <= between ? 11'd0 : next_line[11:1];
            next_second <= ~between & next_line[0];
        end
    end

    // extraction column, two ahead of the beat
    always @(posedge clk) begin
        col_limit <= geom_cells - 11'd3;
    end

    always @(posedge clk) begin
        if (rst | ~pix_valid) begin
            ecol <= 11'd2;
            ecol_ok <= 1'b1;
        end else begin
            ecol <= pix_col + 11'd3;
            ecol_ok <= ~geom_known | (pix_col < col_limit);
        end
    end

    // window rows
    genvar k;
    generate
        for (k = 0; k < FEATHER_ROWS; k = k + 1) begin : g_row
            localparam [11:0] INDEX = k;
            localparam [11:0] BACK = HALF[11:0];
            localparam [3:0] PHASE = k;

            wire [11:0] row;
            wire [2:0]  slot;
            wire        hit;
            wire        want;
            wire        moved;
            wire        clear;
            wire        mask;
            wire [3:0]  cell_level;
            reg         eligible;
            reg  [2:0]  fetch_slot;
            reg  [2:0]  line_slot;
            reg         sent0;
            reg         sent1;
            reg         have;
            reg         gen;
            reg         live;
            reg  [63:0] cur;
            reg  [63:0] nxt;

            assign row = {1'b0, next_row} + INDEX - BACK;
            assign slot = row[2:0];
            assign hit = ~row[11] & (row[10:0] < geom_rows) & slot_complete[slot]
                       & (slot_tags[11*slot +: 11] == row[10:0]);

            always @(posedge clk) begin
                if (rst) begin
                    eligible <= 1'b0;
                    fetch_slot <= 3'd0;
                    line_slot <= 3'd0;
                end else begin
                    eligible <= hit;
                    fetch_slot <= slot;
                    if (first) begin
                        line_slot <= fetch_slot;
                    end
                end
            end

            // Rows of the second line of a pixel row are the ones frozen at
            // its first line, whatever has completed since.
            assign want = next_second ? live : eligible;
            assign moved = (slot != fetch_slot);
            assign clear = first | ~want | moved;

            // first two words for the next line
            always @(posedge clk) begin
                if (rst) begin
                    sent0 <= 1'b0;
                    sent1 <= 1'b0;
                    have <= 1'b0;
                    gen <= 1'b0;
                end else if (clear) begin
                    sent0 <= 1'b0;
                    sent1 <= 1'b0;
                    have <= 1'b0;
                    gen <= gen ^ sent0;
                end else begin
                    if (grant[k] & ~pix_valid & ~sent0) begin
                        sent0 <= 1'b1;
                    end
                    if (grant[k] & ~pix_valid & sent0) begin
                        sent1 <= 1'b1;
                    end
                    // No row is taken after a size change in this frame,
                    // because its slot may still hold the old map's levels.
                    if (land_have[k] & frame_same_size) begin
                        have <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    live <= 1'b0;
                end else if (first) begin
                    live <= have & frame_ok;
                end
            end

            // A line that starts a frame out of turn (a short frame, or a
            // line after the end of the frame) is not dimmed.
            assign mask = first ? have & frame_ok : live;

            // word buffers
            always @(posedge clk) begin
                if (land_cur[k]) begin
                    cur <= land_data[64*k +: 64];
                end else if (word_step) begin
                    cur <= nxt;
                end
            end

            always @(posedge clk) begin
                if (land_next[k]) begin
                    nxt <= land_data[64*k +: 64];
                end
            end

            // reads
            assign req[k] = pix_valid ? live & line_phase_ok & (ecol[3:0] == PHASE)
                                      : want & ~moved & ~sent1;
            assign req_macro[2*k +: 2] = pix_valid ? line_slot[2:1] : fetch_slot[2:1];
            assign req_addr[8*k +: 8] = pix_valid ? {line_slot[0], line_word}
                                                  : {fetch_slot[0], 6'd0, sent0};
            assign req_cur[k] = ~pix_valid & ~sent0;
            assign req_have[k] = ~pix_valid & sent0;
            assign req_gen[k] = gen;

            // levels of this row
            assign cell_level = cur[{ecol[3:0], 2'b00} +: 4];
            assign level_e[4*k +: 4] = (mask & ecol_ok) ? cell_level : 4'd0;
            assign level_0[4*k +: 4] = mask ? cur[3:0] : 4'd0;
            assign level_1[4*k +: 4] = mask ? cur[7:4] : 4'd0;
        end
    endgenerate

    // one read per macro, lowest window row first
    always @* begin
        for (j = 0; j < FEATHER_ROWS; j = j + 1) begin
            grant[j] = req[j];
            for (i = 0; i < j; i = i + 1) begin
                if (req[i] & (req_macro[2*i +: 2] == req_macro[2*j +: 2])) begin
                    grant[j] = 1'b0;
                end
            end
        end
    end

    always @* begin
        rd_req = 4'd0;
        rd_addr = 32'd0;
        issue = 28'd0;
        for (m = 0; m < 4; m = m + 1) begin
            for (n = 0; n < FEATHER_ROWS; n = n + 1) begin
                if (grant[n] & (req_macro[2*n +: 2] == m[1:0])) begin
                    rd_req[m] = 1'b1;
                    rd_addr[8*m +: 8] = req_addr[8*n +: 8];
                    issue[7*m +: 7] = {1'b1, n[2:0], req_cur[n], req_have[n], req_gen[n]};
                end
            end
        end
    end

    // read tags, in step with the memory latency
    always @(posedge clk) begin
        if (rst) begin
            pipe1 <= 28'd0;
            pipe2 <= 28'd0;
            pipe3 <= 28'd0;
        end else begin
            pipe1 <= issue;
            pipe2 <= pipe1;
            pipe3 <= pipe2;
        end
    end

    always @* begin
        land_cur = {FEATHER_ROWS{1'b0}};
        land_next = {FEATHER_ROWS{1'b0}};
        land_have = {FEATHER_ROWS{1'b0}};
        land_data = {64*FEATHER_ROWS{1'b0}};
        for (p = 0; p < FEATHER_ROWS; p = p + 1) begin
            for (q = 0; q < 4; q = q + 1) begin
                if (pipe3[7*q + 6] & (pipe3[7*q + 3 +: 3] == p[2:0])) begin
                    land_data[64*p +: 64] = rd_data[64*q +: 64];
                    land_cur[p] = pipe3[7*q + 2];
                    land_next[p] = ~pipe3[7*q + 2];
                    land_have[p] = pipe3[7*q + 1] & (pipe3[7*q] == req_gen[p]);
                end
            end
        end
    end

    // column sums over the window rows
    always @* begin
        sum_e = 7'd0;
        sum_0 = 7'd0;
        sum_1 = 7'd0;
        for (s = 0; s < FEATHER_ROWS; s = s + 1) begin
            sum_e = sum_e + {3'd0, level_e[4*s +: 4]};
            sum_0 = sum_0 + {3'd0, level_0[4*s +: 4]};
            sum_1 = sum_1 + {3'd0, level_1[4*s +: 4]};
        end
    end

    // Columns -2 and -1 are outside the picture, and columns 0 and 1 are
    // read straight from the first word at the first beat.
    always @(posedge clk) begin
        if (rst) begin
            column_sums <= 35'd0;
        end else if (first) begin
            column_sums <= {sum_e, sum_1, sum_0, 14'd0};
        end else if (pix_valid) begin
            column_sums <= {sum_e, column_sums[34:7]};
        end
    end

    // window sum and level
    always @(posedge clk) begin
        window_sum <= {2'd0, column_sums[6:0]} + {2'd0, column_sums[13:7]} + {2'd0, column_sums[20:14]}
                    + {2'd0, column_sums[27:21]} + {2'd0, column_sums[34:28]};
    end

    assign scaled_sum = {5'd0, window_sum} * DIVIDE;

    always @(posedge clk) begin
        level <= scaled_sum[13:10];
    end

endmodule
