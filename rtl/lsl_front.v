// Video input registers, frame timing and edge unit
module lsl_front (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        vi_valid,
    input  wire        vi_fs,
    input  wire        vi_ls,
    input  wire [59:0] vi_rgb,

    input  wire [7:0]  cfg_edge_threshold,
    input  wire [3:0]  cfg_persist_threshold,

    output reg         pix_valid,
    output reg         pix_fs,
    output reg         pix_ls,
    output reg  [59:0] pix_rgb,
    output reg  [10:0] pix_col,
    output reg  [11:0] pix_line,

    output wire        frame_start,
    output wire        line_end,
    output wire [11:0] cur_line,
    output wire [10:0] geom_cells,
    output wire [10:0] geom_rows,
    output wire        geom_known,
    output wire        frame_end,
    output wire        short_frame,
    output wire        size_change,
    output wire        frame_same_size,

    input  wire        comp_ready,
    input  wire [3:0]  comp_count,
    input  wire        comp_vote_valid,
    input  wire [5:0]  comp_vote_obj,
    input  wire        map_valid,
    output wire        comp_take,

    output wire        cell_valid,
    output wire [10:0] cell_col,
    output wire [10:0] cell_row,
    output wire        cell_last_col,
    output wire        cell_last_row,
    output wire [7:0]  cell_luma,
    output wire [3:0]  cell_count,
    output wire        cell_persistent,
    output wire        cell_border,
    output wire        cell_vote_valid,
    output wire [5:0]  cell_vote_obj,
    output wire        completion_done
);

    // port registers
    always @(posedge clk) begin
        if (rst) begin
            pix_valid <= 1'b0;
            pix_fs <= 1'b0;
            pix_ls <= 1'b0;
            pix_col <= 11'd0;
            pix_line <= 12'd0;
        end else begin
            pix_valid <= vi_valid;
            pix_fs <= vi_fs;
            pix_ls <= vi_ls;
            if (vi_valid) begin
                pix_col <= vi_ls ? 11'd0 : pix_col + 11'd1;
            end
            if (vi_valid & vi_ls) begin
                pix_line <= vi_fs ? 12'd0 : pix_line + 12'd1;
            end
        end
    end

    always @(posedge clk) begin
        pix_rgb <= vi_rgb;
    end

    assign cur_line = pix_line;

    wire        line_active;
    wire [10:0] last_col;
    wire        last_line_odd;

    lsl_timing u_timing (
        .clk            (clk),
        .rst            (rst),
        .vi_valid       (vi_valid),
        .pix_valid      (pix_valid),
        .pix_fs         (pix_fs),
        .pix_ls         (pix_ls),
        .pix_col        (pix_col),
        .pix_line       (pix_line),
        .frame_start    (frame_start),
        .line_end       (line_end),
        .frame_end      (frame_end),
        .short_frame    (short_frame),
        .size_change    (size_change),
        .frame_same_size(frame_same_size),
        .geom_cells     (geom_cells),
        .geom_rows      (geom_rows),
        .geom_known     (geom_known),
        .line_active    (line_active),
        .last_col       (last_col),
        .last_line_odd  (last_line_odd)
    );

    lsl_edge u_edge (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .line_active          (line_active),
        .pix_rgb              (pix_rgb),
        .pix_col              (pix_col),
        .pix_line             (pix_line),
        .frame_start          (frame_start),
        .line_end             (line_end),
        .frame_end            (frame_end),
        .last_col             (last_col),
        .last_line_odd        (last_line_odd),
        .cfg_edge_threshold   (cfg_edge_threshold),
        .cfg_persist_threshold(cfg_persist_threshold),
        .comp_ready           (comp_ready),
        .map_valid            (map_valid),
        .comp_count           (comp_count),
        .comp_vote_valid      (comp_vote_valid),
        .comp_vote_obj        (comp_vote_obj),
        .comp_take            (comp_take),
        .cell_valid           (cell_valid),
        .cell_col             (cell_col),
        .cell_row             (cell_row),
        .cell_last_col        (cell_last_col),
        .cell_last_row        (cell_last_row),
        .cell_luma            (cell_luma),
        .cell_count           (cell_count),
        .cell_persistent      (cell_persistent),
        .cell_border          (cell_border),
        .cell_vote_valid      (cell_vote_valid),
        .cell_vote_obj        (cell_vote_obj),
        .completion_done      (completion_done)
    );

endmodule
