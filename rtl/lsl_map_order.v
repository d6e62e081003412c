// Pass order check of the map input stream
//
// Every beat at the head of the input buffer is checked against the order
// LA0 LA1 LA2, then LA and C rows alternating, then the last three C rows.
// A good beat goes to the FIFO of its pass once that FIFO has room. A bad
// beat is dropped, and so is every later beat up to the next frame start
// (tuser with tdest 0). Rows are as long as LA0 of the same frame, and the
// row count is the measured one once the geometry is known.
module lsl_map_order (
    input  wire        clk,
    input  wire        rst,
    input  wire        beat_valid,
    input  wire        beat_user,
    input  wire        beat_last,
    input  wire        beat_dest,
    input  wire        ahead_room,
    input  wire        completion_room,
    input  wire        geom_known,
    input  wire [10:0] geom_rows,
    output wire        beat_take,
    output wire        ahead_push,
    output wire        completion_push,
    output wire        order_error
);

    reg        in_sync;
    reg        row_open;
    reg        row_dest;
    reg [8:0]  beat_count;
    reg [8:0]  row_last;
    reg [10:0] ahead_rows;
    reg [2:0]  lead;

    // expected beat
    wire frame_start = beat_user & ~beat_dest;
    wire first_row = row_open & ~row_dest & (ahead_rows == 11'd0);
    wire length_end = (beat_count == row_last);
    wire last_ok = first_row | (beat_last == length_end);
    wire rows_left = ~geom_known | (ahead_rows < geom_rows);
    wire rows_done = ~geom_known | (ahead_rows == geom_rows);
    wire past_prefix = (ahead_rows > 11'd3);
    wire ahead_ok = (ahead_rows < 11'd3) | ((lead == 3'd3) & rows_left);
    wire completion_ok = past_prefix & ((lead == 3'd4) | ((lead != 3'd0) & rows_done));
    wire completion_first = (ahead_rows == 11'd4) & (lead == 3'd4);
    wire frame_done = ~row_open & past_prefix & (lead == 3'd0);
    wire boundary_ok = beat_dest ? (completion_ok & (beat_user == completion_first)) : (ahead_ok & ~beat_user);
    wire middle_ok = (beat_dest == row_dest) & ~beat_user;
    wire order_ok = (row_open ? middle_ok : boundary_ok) & last_ok;

    // accept, drop or wait
    wire room = beat_dest ? completion_room : ahead_room;
    wire expected_start = ~in_sync | frame_done;
    wire restart = beat_valid & frame_start & expected_start & ahead_room;
    wire forward = beat_valid & ~frame_start & in_sync & order_ok & room;
    wire reject = beat_valid & in_sync & ~(frame_start ? frame_done : order_ok);
    wire skip = beat_valid & ~frame_start & ~in_sync;

    assign beat_take = restart | forward | reject | skip;
    assign ahead_push = restart | (forward & ~beat_dest);
    assign completion_push = forward & beat_dest;
    assign order_error = reject;

    // row and frame position
    wire       advance = restart | forward;
    wire [8:0] beat_index = restart ? 9'd0 : beat_count;
    wire       row_is_first = restart | first_row;
    wire [10:0] rows_base = restart ? 11'd0 : ahead_rows;
    wire [2:0]  lead_base = restart ? 3'd0 : lead;

    always @(posedge clk) begin
        if (rst) begin
            in_sync <= 1'b0;
            row_open <= 1'b0;
            row_dest <= 1'b0;
            beat_count <= 9'd0;
            row_last <= 9'd0;
            ahead_rows <= 11'd0;
            lead <= 3'd0;
        end else if (reject) begin
            in_sync <= 1'b0;
        end else if (advance) begin
            in_sync <= 1'b1;
            row_dest <= beat_dest;
            if (beat_last) begin
                row_open <= 1'b0;
                beat_count <= 9'd0;
                if (row_is_first)
                    row_last <= beat_index;
                if (beat_dest) begin
                    ahead_rows <= rows_base;
                    lead <= lead_base - 1'b1;
                end else begin
                    ahead_rows <= rows_base + 1'b1;
                    lead <= lead_base + 1'b1;
                end
            end else begin
                row_open <= 1'b1;
                beat_count <= beat_index + 1'b1;
                ahead_rows <= rows_base;
                lead <= lead_base;
            end
        end
    end

endmodule
