// Frame timing and measured geometry of the previous frame
//
// We measure every line at its end and take the geometry of a frame when the
// next frame starts. A frame ends early (frame_end) once its line count
// reaches the previous height, so the last cell row can complete in vertical
// blanking. Lines after that point are only counted, never processed.
module lsl_timing (
    input  wire        clk,
    input  wire        rst,
    input  wire        vi_valid,
    input  wire        pix_valid,
    input  wire        pix_fs,
    input  wire        pix_ls,
    input  wire [10:0] pix_col,
    input  wire [11:0] pix_line,
    output wire        frame_start,
    output reg         line_end,
    output reg         frame_end,
    output wire        short_frame,
    output wire        size_change,
    output reg         frame_same_size,
    output reg  [10:0] geom_cells,
    output reg  [10:0] geom_rows,
    output reg         geom_known,
    output wire        line_active,
    output reg  [10:0] last_col,
    output wire        last_line_odd
);

    reg        started;
    reg        in_frame;
    reg        past_end;
    reg [11:0] last_line;
    reg [11:0] frame_last_line;
    reg        size_event;

    assign frame_start = pix_valid & pix_fs;

    // The last beat of a line is in the port register while the pin is low.
    wire ending = pix_valid & ~vi_valid;
    wire line_start = pix_valid & pix_ls & ~pix_fs;
    wire height_reached = geom_known & (pix_line == frame_last_line);
    wire width_differs = pix_col + 11'd1 != geom_cells;
    wire wrong_width = ending & in_frame & geom_known & width_differs;
    wire extra_line = line_start & past_end;

    assign last_line_odd = last_line[0];
    assign line_active = pix_valid & (in_frame | pix_fs);
    assign short_frame = frame_start & in_frame;
    assign size_change = size_event | (short_frame & geom_known);

    always @(posedge clk) begin
        if (rst) begin
            line_end <= 1'b0;
            frame_end <= 1'b0;
            size_event <= 1'b0;
            last_col <= 11'd0;
            last_line <= 12'd0;
        end else begin
            line_end <= ending;
            frame_end <= ending & in_frame & height_reached;
            size_event <= wrong_width | extra_line;
            if (ending) begin
                last_col <= pix_col;
                last_line <= pix_line;
            end
        end
    end

    // frame state
    always @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
            in_frame <= 1'b0;
            past_end <= 1'b0;
            frame_same_size <= 1'b0;
        end else if (frame_start) begin
            started <= 1'b1;
            in_frame <= 1'b1;
            past_end <= 1'b0;
            frame_same_size <= 1'b1;
        end else begin
            if (ending & in_frame & height_reached) begin
                in_frame <= 1'b0;
                past_end <= 1'b1;
            end
            if (wrong_width | extra_line) begin
                frame_same_size <= 1'b0;
            end
        end
    end

    // geometry of the frame that just ended
    always @(posedge clk) begin
        if (rst) begin
            geom_cells <= 11'd0;
            geom_rows <= 11'd0;
            frame_last_line <= 12'd0;
            geom_known <= 1'b0;
        end else if (frame_start & started) begin
            geom_cells <= last_col + 11'd1;
            geom_rows <= last_line[11:1] + {10'd0, last_line[0]};
            frame_last_line <= last_line;
            geom_known <= 1'b1;
        end
    end

endmodule
