// Pass order check of the map input stream
//
// Every beat at the head of the input buffer is checked against the order
// LA0 LA1 LA2, then LA and C rows alternating, then the last three C rows.
// A good beat goes to the FIFO of its pass once that FIFO has room. A bad
// beat is dropped, and so is every later beat up to the next frame start
// (tuser with tdest 0). Rows are as long as LA0 of the same frame, and the
// row count is the height of the frame whose map the pass is.
module lsl_map_order (
    input  wire        clk,
    input  wire        rst,
    input  wire        beat_valid,
    input  wire        beat_user,
    input  wire        beat_last,
    input  wire        beat_dest,
    input  wire        ahead_room,
    input  wire        completion_room,
    input  wire        frame_start,
    input  wire        reset_line_end,
    input  wire        geom_known,
    input  wire [10:0] geom_rows,
    output wire        beat_take,
    output wire        ahead_push,
    output wire        completion_push,
    output wire        order_error,
    output wire        head_error
);

    reg        in_sync;
    reg        row_open;
    reg        row_dest;
    reg [8:0]  beat_count;
    reg [8:0]  row_last;
    reg [10:0] ahead_rows;
    reg [2:0]  lead;
    reg        pass_fixed;
    reg        pass_known;
    reg [10:0] pass_rows;
    wire        height_known = pass_fixed ? pass_known : geom_known;
    wire [10:0] height_rows = pass_fixed ? pass_rows : geom_rows;

    // expected beat
    wire frame_start_beat = beat_user & ~beat_dest;
    wire first_row = row_open & ~row_dest & (ahead_rows == 11'd0);
    wire length_end = (beat_count == row_last);
    wire last_ok = first_row | (beat_last == length_end);
    wire rows_left = ~height_known | (ahead_rows < height_rows);
    wire rows_done = ~height_known | (ahead_rows == height_rows);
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
    wire restart = beat_valid & frame_start_beat & expected_start & ahead_room;
    wire forward = beat_valid & ~frame_start_beat & in_sync & order_ok & room;
    wire reject = beat_valid & in_sync & ~(frame_start_beat ? frame_done : order_ok);
    wire skip = beat_valid & ~frame_start_beat & ~in_sync;

    assign beat_take = restart | forward | reject | skip;
    assign ahead_push = restart | (forward & ~beat_dest);
    assign completion_push = forward & beat_dest;
    assign order_error = reject;

    // A beat rejected where a pass must begin takes that pass's row 0 with
    // it, whether it lacks tuser, has the wrong tdest or is a frame start
    // that breaks the pass before.
    assign head_error = reject & (frame_done | frame_start_beat);

    // height of each pass
    // The source sends every frame's map in turn, so a pass that begins
    // while frames wait whose maps have not begun is the map of the oldest
    // of them, and is judged by that frame's height. Otherwise it is the map
    // of the frame in progress or just ended, which it claims; it is judged
    // by the geometry in force, as a pass in step always is, until the next
    // frame start loads that frame's height. The waiting frames are kept as
    // runs of equal height, two at most; a frame that does not fit, or a
    // run that is full, turns the last run's height unknown, and passes of
    // an unknown height are not held to a row count. The first frame after
    // a reset counts too, so a late map of that frame is held to its height.
    // Its stream may carry anything, and its map can begin only after its
    // last line, so a line end of that frame (reset_line_end) takes back a
    // claim made before it.
    wire pass_begin = restart | head_error;

    reg        frame_claimed;
    reg        ended_claimed;
    reg        load_due;
    reg [1:0]  runs_used;
    reg        run0_known;
    reg [10:0] run0_rows;
    reg [9:0]  run0_count;
    reg        run1_known;
    reg [10:0] run1_rows;
    reg [9:0]  run1_count;

    // the frame that ended at the last frame start joins the waiting frames
    wire       ended_waits = load_due & ~ended_claimed & geom_known;
    wire       tail_is_1 = runs_used[1];
    wire       tail_known = tail_is_1 ? run1_known : run0_known;
    wire [10:0] tail_rows = tail_is_1 ? run1_rows : run0_rows;
    wire [9:0] tail_count = tail_is_1 ? run1_count : run0_count;
    wire       tail_joins = (runs_used != 2'd0) & tail_known & (tail_rows == geom_rows) & (tail_count != 10'h3FF);
    wire       tail_opens = ~tail_joins & (runs_used != 2'd2);
    wire       tail_lost = ~tail_joins & ~tail_opens;

    // runs after the join, before a pass takes the oldest frame
    reg  [1:0]  used_a;
    reg         known0_a;
    reg  [10:0] rows0_a;
    reg  [9:0]  count0_a;
    reg         known1_a;
    reg  [10:0] rows1_a;
    reg  [9:0]  count1_a;

    always @(*) begin
        used_a = runs_used;
        known0_a = run0_known;
        rows0_a = run0_rows;
        count0_a = run0_count;
        known1_a = run1_known;
        rows1_a = run1_rows;
        count1_a = run1_count;
        if (ended_waits) begin
            if (tail_opens) begin
                used_a = runs_used + 2'd1;
                if (runs_used == 2'd0) begin
                    known0_a = 1'b1;
                    rows0_a = geom_rows;
                    count0_a = 10'd1;
                end else begin
                    known1_a = 1'b1;
                    rows1_a = geom_rows;
                    count1_a = 10'd1;
                end
            end else if (tail_is_1) begin
                known1_a = run1_known & ~tail_lost;
                count1_a = run1_count + {9'd0, run1_count != 10'h3FF};
            end else begin
                known0_a = run0_known & ~tail_lost;
                count0_a = run0_count + {9'd0, run0_count != 10'h3FF};
            end
        end
    end

    wire frames_wait = (used_a != 2'd0);
    wire take_oldest = pass_begin & frames_wait;
    wire claim = pass_begin & ~frames_wait & ~frame_claimed;
    wire oldest_done = take_oldest & (count0_a == 10'd1);

    always @(posedge clk) begin
        if (rst) begin
            frame_claimed <= 1'b1;
            ended_claimed <= 1'b1;
            load_due <= 1'b0;
            runs_used <= 2'd0;
            run0_known <= 1'b0;
            run0_rows <= 11'd0;
            run0_count <= 10'd0;
            run1_known <= 1'b0;
            run1_rows <= 11'd0;
            run1_count <= 10'd0;
            pass_fixed <= 1'b0;
            pass_known <= 1'b0;
            pass_rows <= 11'd0;
        end else begin
            load_due <= frame_start;
            if (frame_start) begin
                ended_claimed <= frame_claimed | claim;
                frame_claimed <= 1'b0;
            end else if (claim) begin
                frame_claimed <= 1'b1;
            end else if (reset_line_end) begin
                frame_claimed <= 1'b0;
            end

            if (oldest_done) begin
                runs_used <= used_a - 2'd1;
                run0_known <= known1_a;
                run0_rows <= rows1_a;
                run0_count <= count1_a;
            end else begin
                runs_used <= used_a;
                run0_known <= known0_a;
                run0_rows <= rows0_a;
                run0_count <= count0_a - {9'd0, take_oldest};
            end
            run1_known <= known1_a;
            run1_rows <= rows1_a;
            run1_count <= count1_a;

            // A pass judged by the geometry in force keeps the height that
            // the next frame start loads.
            if (take_oldest) begin
                pass_fixed <= 1'b1;
                pass_known <= known0_a;
                pass_rows <= rows0_a;
            end else if (pass_begin) begin
                pass_fixed <= 1'b0;
            end else if (load_due & ~pass_fixed) begin
                pass_fixed <= 1'b1;
                pass_known <= geom_known;
                pass_rows <= geom_rows;
            end
        end
    end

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
