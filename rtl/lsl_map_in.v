// Map reader: previous frame's cell map from s_axis, in two passes
//
// Beats pass a two-entry pin buffer and the order check, then wait in the
// FIFO of their pass. Records leave the FIFOs one per cycle for a remap
// lookup, completion records first. Completion records then wait for their
// cells with the previous object as vote, and look-ahead records read their
// object's level on the way to the gain unit.
module lsl_map_in (
    input  wire        clk,
    input  wire        rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] s_axis_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tdest,

    input  wire        frame_start,
    input  wire        frame_end,
    input  wire        line_end,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] cur_line,
    input  wire        short_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [10:0] geom_cells,
    input  wire [10:0] geom_rows,
    input  wire        geom_known,
    input  wire        size_change,
    input  wire        frame_same_size,
    input  wire        completion_done,

    input  wire        resolver_busy,
    input  wire        remap_valid,
    input  wire [63:0] obj_valid_vec,
    output wire        remap_ren,
    output wire [6:0]  remap_raddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] remap_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        obj_ren,
    output wire [5:0]  obj_raddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [27:0] obj_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire        la_ready,
    output wire        la_valid,
    output wire [10:0] la_row,
    output wire [10:0] la_col,
    output wire [3:0]  la_level,

    output wire        comp_ready,
    output wire [3:0]  comp_count,
    output wire        comp_vote_valid,
    output wire [5:0]  comp_vote_obj,
    input  wire        comp_take,

    input  wire        out_drop_frame,
    output reg         map_valid,
    output reg         in_underrun,
    output reg         in_order
);

    // pin buffer
    // The spare record bits [15:13] are not kept.
    wire [51:0] pin_records = {s_axis_tdata[60:48], s_axis_tdata[44:32], s_axis_tdata[28:16], s_axis_tdata[12:0]};
    wire        pin_room;
    wire        pin_valid;
    wire        pin_take;
    wire [54:0] pin_beat;

    lsl_fifo #(
        .WIDTH     (55),
        .DEPTH     (2),
        .ADDR_WIDTH(1)
    ) u_pin_buffer (
        .clk      (clk),
        .rst      (rst),
        .push     (s_axis_tvalid),
        .push_data({s_axis_tuser, s_axis_tlast, s_axis_tdest, pin_records}),
        .pop      (pin_take),
        .pop_data (pin_beat),
        .not_full (pin_room),
        .not_empty(pin_valid)
    );

    // The buffer resets synchronously, so tready is also forced low while
    // the reset is asserted to refuse the beat on the first reset edge.
    assign s_axis_tready = pin_room & ~rst;

    // order check
    wire ahead_fifo_room;
    wire completion_fifo_room;
    wire ahead_push;
    wire completion_push;
    wire order_error;
    wire head_error;
    wire reset_line_end;

    lsl_map_order u_order (
        .clk            (clk),
        .rst            (rst),
        .beat_valid     (pin_valid),
        .beat_user      (pin_beat[54]),
        .beat_last      (pin_beat[53]),
        .beat_dest      (pin_beat[52]),
        .ahead_room     (ahead_fifo_room),
        .completion_room(completion_fifo_room),
        .frame_start    (frame_start),
        .reset_line_end (reset_line_end),
        .geom_known     (geom_known),
        .geom_rows      (geom_rows),
        .beat_take      (pin_take),
        .ahead_push     (ahead_push),
        .completion_push(completion_push),
        .order_error    (order_error),
        .head_error     (head_error)
    );

    // pass FIFOs
    wire        ahead_fifo_valid;
    wire        ahead_fifo_pop;
    wire [37:0] ahead_beat;
    wire        completion_fifo_valid;
    wire        completion_fifo_pop;
    wire [53:0] completion_beat;

    // The look-ahead keeps only the labels.
    wire [35:0] pin_labels = {pin_beat[51:43], pin_beat[38:30], pin_beat[25:17], pin_beat[12:4]};

    lsl_fifo #(
        .WIDTH     (38),
        .DEPTH     (4),
        .ADDR_WIDTH(2)
    ) u_ahead_fifo (
        .clk      (clk),
        .rst      (rst),
        .push     (ahead_push),
        .push_data({pin_beat[54:53], pin_labels}),
        .pop      (ahead_fifo_pop),
        .pop_data (ahead_beat),
        .not_full (ahead_fifo_room),
        .not_empty(ahead_fifo_valid)
    );

    lsl_fifo #(
        .WIDTH     (54),
        .DEPTH     (4),
        .ADDR_WIDTH(2)
    ) u_completion_fifo (
        .clk      (clk),
        .rst      (rst),
        .push     (completion_push),
        .push_data({pin_beat[54:53], pin_beat[51:0]}),
        .pop      (completion_fifo_pop),
        .pop_data (completion_beat),
        .not_full (completion_fifo_room),
        .not_empty(completion_fifo_valid)
    );

    // completion records
    reg  [1:0]  completion_lane;
    reg  [10:0] completion_row;
    reg         stream_parity;
    reg  [12:0] completion_record;
    reg         pass_next;
    reg         pass_current;
    wire        completion_room;
    wire        frame_parity;

    always @(*) begin
        case (completion_lane)
            2'd0: completion_record = completion_beat[12:0];
            2'd1: completion_record = completion_beat[25:13];
            2'd2: completion_record = completion_beat[38:26];
            default: completion_record = completion_beat[51:39];
        endcase
    end

    // The first record of a pass belongs to the frame of the look-ahead row 0
    // before it. It waits while that frame has not started and is dropped
    // with the rest of its pass once a later frame has started, or when no
    // row 0 has started a pass since the last first record. Once a record is
    // dropped as stale the rest of its pass follows, because the frame
    // parity alone would match again two frames on.
    reg         completion_armed;
    reg         completion_dropping;
    wire        completion_first = completion_beat[53] & (completion_lane == 2'd0);
    wire        completion_row_end = completion_beat[52] & (completion_lane == 2'd3);
    wire        pass_old = ~pass_next & ~pass_current;
    wire        completion_stale = completion_fifo_valid & (completion_first ? (pass_old | ~completion_armed)
                                                                             : (completion_dropping | (stream_parity != frame_parity)));
    wire [10:0] completion_tag = completion_first ? 11'd0 : completion_row;

    // While the map is not valid, records are not looked up, and a beat is
    // dropped whole once the cells have passed its row, or once the frame
    // has ended for the last row. A narrower frame after a width change
    // would otherwise take the old map at the pace of its own cells, and the
    // old map would still be arriving when a later frame needs its own.
    reg         ahead_between;
    wire        completion_ahead = completion_fifo_valid & ~completion_stale & ~(completion_first & pass_next);
    wire        completion_skip = completion_ahead & ~map_valid & ((completion_tag < cur_line[11:1]) | ahead_between);
    wire        completion_issue = completion_ahead & completion_room & map_valid;
    wire        completion_parity = completion_first ? frame_parity : stream_parity;

    // Records of a frame whose cells have all completed are dropped a beat
    // per cycle without a lookup, so that the next frame's pass catches up.
    assign completion_fifo_pop = completion_stale | completion_skip | (completion_issue & (completion_lane == 2'd3));

    wire        completion_first_taken = completion_first & (completion_stale | completion_skip | completion_issue);

    always @(posedge clk) begin
        if (rst) begin
            completion_lane <= 2'd0;
            completion_row <= 11'd0;
            stream_parity <= 1'b0;
        end else if (completion_stale) begin
            completion_lane <= 2'd0;
            stream_parity <= ~frame_parity ^ frame_start;
        end else if (completion_skip) begin
            completion_lane <= 2'd0;
            stream_parity <= completion_parity;
            if (completion_beat[52])
                completion_row <= completion_tag + 1'b1;
            else
                completion_row <= completion_tag;
        end else if (completion_issue) begin
            completion_lane <= completion_lane + 1'b1;
            stream_parity <= completion_parity;
            if (completion_row_end)
                completion_row <= completion_tag + 1'b1;
            else
                completion_row <= completion_tag;
        end
    end

    // look-ahead records
    reg  [1:0]  ahead_lane;
    reg  [10:0] ahead_row;
    reg  [10:0] ahead_col;
    reg  [8:0]  ahead_label;
    reg         ahead_permit;
    wire        ahead_room;

    always @(*) begin
        case (ahead_lane)
            2'd0: ahead_label = ahead_beat[8:0];
            2'd1: ahead_label = ahead_beat[17:9];
            2'd2: ahead_label = ahead_beat[26:18];
            default: ahead_label = ahead_beat[35:27];
        endcase
    end

    wire        ahead_first = ahead_beat[37] & (ahead_lane == 2'd0);
    wire        ahead_row_end = ahead_beat[36] & (ahead_lane == 2'd3);

    // The rest of a look-ahead pass is dropped once its frame is over.
    // Otherwise the gain unit would take its rows as rows of the next frame
    // and hold the next pass back behind them, for good where they lie
    // beyond the last row of the frames that follow. The pass of the frame
    // in progress is dropped from that frame's end, not from the next
    // frame start, because a map that turns valid in the blanking would
    // have its later rows looked up and held there. A row 0 that must not
    // take a permit (head_void_due, below) is dropped with its pass.
    reg         ahead_discard;
    reg         head_void_due;
    wire        ahead_void = ahead_fifo_valid & ahead_first & head_void_due;
    wire        ahead_stale = ahead_fifo_valid & ~ahead_first & (pass_old | ahead_discard | (pass_current & ahead_between));
    wire        ahead_allowed = ahead_fifo_valid & ~ahead_stale & ~ahead_void & (~ahead_first | ahead_permit);
    wire        ahead_issue = ahead_allowed & ahead_room & remap_valid & map_valid & ~completion_issue;
    wire [10:0] ahead_issue_row = ahead_first ? 11'd0 : ahead_row;
    wire [10:0] ahead_issue_col = ahead_first ? 11'd0 : ahead_col;

    // Without a valid remap table or map every level is 0, which the gain
    // unit also takes for a row that was never written. Such beats are
    // dropped whole, because after an abandoned resolver run LA0 to LA3
    // would otherwise hold C0 back past the first completing row. They still
    // keep to the rows that the gain unit would accept, so the stream is not
    // taken further ahead than with lookups. After the end of a frame whose
    // map is not valid no later frame can use them, and every row is dropped.
    reg  [10:0] ahead_row_limit;

    always @(posedge clk) begin
        if (rst)
            ahead_between <= 1'b1;
        else if (frame_start)
            ahead_between <= 1'b0;
        else if (frame_end)
            ahead_between <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst)
            ahead_row_limit <= 11'd2;
        else
            ahead_row_limit <= ahead_between ? 11'd2 : cur_line[11:1] + 11'd3;
    end

    // Row 0 is always within the limit, which keeps the row mux out of the compare.
    wire        ahead_drop = ahead_allowed & ~(remap_valid & map_valid)
                             & (ahead_first | (ahead_row <= ahead_row_limit) | (ahead_between & ~map_valid));
    wire [2:0]  ahead_lanes_left = 3'd4 - {1'b0, ahead_lane};
    wire [10:0] ahead_beat_end = ahead_issue_col + {8'd0, ahead_lanes_left};

    assign ahead_fifo_pop = ahead_stale | ahead_void | ahead_drop | (ahead_issue & (ahead_lane == 2'd3));

    always @(posedge clk) begin
        if (rst) begin
            ahead_lane <= 2'd0;
            ahead_row <= 11'd0;
            ahead_col <= 11'd0;
        end else if (ahead_stale | ahead_void) begin
            ahead_lane <= 2'd0;
        end else if (ahead_drop) begin
            ahead_lane <= 2'd0;
            if (ahead_beat[36]) begin
                ahead_row <= ahead_issue_row + 1'b1;
                ahead_col <= 11'd0;
            end else begin
                ahead_row <= ahead_issue_row;
                ahead_col <= ahead_beat_end;
            end
        end else if (ahead_issue) begin
            ahead_lane <= ahead_lane + 1'b1;
            if (ahead_row_end) begin
                ahead_row <= ahead_issue_row + 1'b1;
                ahead_col <= 11'd0;
            end else begin
                ahead_row <= ahead_issue_row;
                ahead_col <= ahead_issue_col + 1'b1;
            end
        end
    end

    // remap lookup
    wire        issue = completion_issue | ahead_issue;
    wire [8:0]  issue_label = completion_issue ? completion_record[12:4] : ahead_label;
    reg  [2:0]  lookup_valid;
    reg  [2:0]  lookup_completion;
    reg  [2:0]  lookup_read;
    reg  [5:0]  lookup_lane;
    reg  [6:0]  entry;

    // Label 0 and an invalid table give no object, so no read is made.
    assign remap_ren = issue & (issue_label != 9'd0) & remap_valid;
    assign remap_raddr = issue_label[8:2];

    always @(posedge clk) begin
        if (rst) begin
            lookup_valid <= 3'd0;
            lookup_completion <= 3'd0;
            lookup_read <= 3'd0;
        end else begin
            lookup_valid <= {lookup_valid[1:0], issue};
            lookup_completion <= {lookup_completion[1:0], completion_issue};
            lookup_read <= {lookup_read[1:0], remap_ren};
        end
    end

    always @(posedge clk) begin
        lookup_lane <= {lookup_lane[3:0], issue_label[1:0]};
    end

    always @(*) begin
        case (lookup_lane[5:4])
            2'd0: entry = remap_rdata[6:0];
            2'd1: entry = remap_rdata[22:16];
            2'd2: entry = remap_rdata[38:32];
            default: entry = remap_rdata[54:48];
        endcase
    end

    // A table that turned valid during the read may have been written
    // under it, so validity is required at both ends of the read.
    wire entry_valid = lookup_read[2] & remap_valid & entry[6];
    wire completion_fill = lookup_valid[2] & lookup_completion[2];
    wire ahead_lookup = lookup_valid[2] & ~lookup_completion[2];

    // object lookup
    reg [2:0] level_valid;
    reg [2:0] level_read;

    assign obj_ren = ahead_lookup & entry_valid & obj_valid_vec[entry[5:0]] & ~resolver_busy;
    assign obj_raddr = entry[5:0];

    always @(posedge clk) begin
        if (rst) begin
            level_valid <= 3'd0;
            level_read <= 3'd0;
        end else begin
            level_valid <= {level_valid[1:0], ahead_lookup};
            level_read <= {level_read[1:0], obj_ren};
        end
    end

    wire [3:0] level = obj_rdata[20:17] & {4{level_read[2]}};

    // record queues
    wire miss_event;
    wire underrun_event;

    lsl_map_comp u_comp (
        .clk            (clk),
        .rst            (rst),
        .frame_start    (frame_start),
        .geom_known     (geom_known),
        .geom_cells     (geom_cells),
        .map_valid      (map_valid),
        .alloc          (completion_issue),
        .alloc_count    (completion_record[3:0]),
        .alloc_row      (completion_tag),
        .alloc_parity   (completion_parity),
        .fill           (completion_fill),
        .fill_vote_valid(entry_valid),
        .fill_vote_obj  (entry[5:0]),
        .comp_take      (comp_take),
        .room           (completion_room),
        .frame_parity   (frame_parity),
        .comp_ready     (comp_ready),
        .comp_count     (comp_count),
        .comp_vote_valid(comp_vote_valid),
        .comp_vote_obj  (comp_vote_obj),
        .miss           (miss_event),
        .underrun       (underrun_event)
    );

    lsl_map_ahead u_ahead (
        .clk       (clk),
        .rst       (rst),
        .map_valid (map_valid),
        .alloc     (ahead_issue),
        .alloc_row (ahead_issue_row),
        .alloc_col (ahead_issue_col),
        .fill      (level_valid[2]),
        .fill_level(level),
        .room      (ahead_room),
        .la_ready  (la_ready),
        .la_valid  (la_valid),
        .la_row    (la_row),
        .la_col    (la_col),
        .la_level  (la_level)
    );

    // Look-ahead rows of a new frame need the remap table of the run that
    // follows the previous frame's completion. One permit is given per frame
    // boundary: when that run ends, or at frame_start if it has not ended.
    // A permit that is still unused at frame_end is taken back. A pass that
    // starts after the end is the next frame's, and its rows must wait for
    // the new table.
    reg run_wait;
    reg run_seen;
    reg permit_given;

    wire run_end = run_wait & run_seen & ~resolver_busy;
    wire boundary_permit = (run_end | frame_start) & ~permit_given;
    wire ahead_start = (ahead_issue | ahead_drop) & ahead_first;

    always @(posedge clk) begin
        if (rst) begin
            run_wait <= 1'b0;
            run_seen <= 1'b0;
            permit_given <= 1'b1;
            ahead_permit <= 1'b1;
        end else begin
            if (frame_start | run_end) begin
                run_wait <= 1'b0;
                run_seen <= 1'b0;
            end else if (completion_done) begin
                run_wait <= 1'b1;
                run_seen <= resolver_busy;
            end else if (run_wait & resolver_busy) begin
                run_seen <= 1'b1;
            end

            if (frame_start)
                permit_given <= 1'b0;
            else if (run_end)
                permit_given <= 1'b1;

            if (boundary_permit)
                ahead_permit <= 1'b1;
            else if (ahead_start | frame_end)
                ahead_permit <= 1'b0;
        end
    end

    // frame of the pass in progress
    // A row 0 taken on a permit from the run end or the reset belongs to the
    // frame that starts next. One taken in the cycle of a frame start, or on
    // that frame start's own permit, belongs to the new frame.
    always @(posedge clk) begin
        if (rst) begin
            pass_next <= 1'b0;
            pass_current <= 1'b0;
        end else if (ahead_start) begin
            pass_next <= permit_given & ~frame_start;
            pass_current <= ~permit_given | frame_start;
        end else if (frame_start) begin
            pass_next <= 1'b0;
            pass_current <= pass_next;
        end
    end

    // first records
    always @(posedge clk) begin
        if (rst) begin
            completion_armed <= 1'b0;
            completion_dropping <= 1'b0;
        end else begin
            if (ahead_start)
                completion_armed <= 1'b1;
            else if (completion_first_taken | order_error)
                completion_armed <= 1'b0;

            if (completion_first_taken)
                completion_dropping <= completion_stale;
            else if (completion_stale)
                completion_dropping <= 1'b1;
        end
    end

    // passes that take no permit
    // Every row 0 in the look-ahead FIFO is still waiting for a permit, so
    // an order error voids all of them, and so does the second frame start
    // after a core reset for whatever the first frame's stream left there.
    // Either would otherwise take a permit that belongs to the next pass.
    reg [2:0] heads_waiting;
    reg [2:0] heads_void;
    reg [1:0] frames_after_reset;

    wire       head_push = ahead_push & pin_beat[54];
    wire       head_taken = ahead_start | ahead_void;
    wire [2:0] heads_left = heads_waiting - {2'd0, head_taken};
    wire       void_all = order_error | (frame_start & (frames_after_reset == 2'd1));

    always @(posedge clk) begin
        if (rst) begin
            heads_waiting <= 3'd0;
            frames_after_reset <= 2'd0;
        end else begin
            heads_waiting <= heads_left + {2'd0, head_push};
            if (frame_start & (frames_after_reset != 2'd3))
                frames_after_reset <= frames_after_reset + 1'b1;
        end
    end

    // a line of the first frame after a core reset ends
    assign reset_line_end = line_end & (frames_after_reset == 2'd1);

    // A frame that ends with its permit unused leaves the source a pass
    // behind, so the next row 0 that arrives is that frame's and is dropped.
    // After a core reset this is counted from the second frame if a row 0
    // took the reset's permit before the first frame's last line ended, or
    // if no row 0 took it before the second frame start, and otherwise from
    // the third. A row 0 taken after the first frame's last line may be the
    // first frame's own map, but one that comes only after the second frame
    // has ended is at best that map and is dropped. Every frame that ends without its pass
    // while the source is behind is counted, also while an owed pass is
    // still being dropped. An order error that takes a row 0 with it (one
    // still waiting for its permit, or a beat rejected where a pass begins)
    // can leave the next frame without a pass while the source is in step,
    // so the next unused permit is then excused.
    reg       reset_permit_early;
    reg       lapse_counted;
    reg [9:0] passes_owed;
    reg       permit_excused;

    always @(posedge clk) begin
        if (rst) begin
            reset_permit_early <= 1'b0;
            lapse_counted <= 1'b0;
        end else if (frame_start) begin
            if (frames_after_reset == 2'd0)
                reset_permit_early <= ~ahead_permit;
            if ((frames_after_reset == 2'd1) & (reset_permit_early | (ahead_permit & ~ahead_start)))
                lapse_counted <= 1'b1;
            if (frames_after_reset == 2'd2)
                lapse_counted <= 1'b1;
        end else if (reset_line_end & ~ahead_permit) begin
            reset_permit_early <= 1'b1;
        end
    end

    wire       void_head = ahead_void & (heads_void != 3'd0);
    wire       owed_head = ahead_void & (heads_void == 3'd0);
    wire       permit_lapse = (frame_end | short_frame) & ahead_permit & lapse_counted;
    wire       owed_up = permit_lapse & ~permit_excused & (passes_owed != 10'h3FF);
    wire       head_lost = order_error & ((heads_left != 3'd0) | head_error);
    wire [2:0] heads_void_next = void_all ? heads_left : heads_void - {2'd0, void_head};
    wire [9:0] passes_owed_next = passes_owed + {9'd0, owed_up} - {9'd0, owed_head};

    always @(posedge clk) begin
        if (rst) begin
            heads_void <= 3'd0;
            passes_owed <= 10'd0;
            head_void_due <= 1'b0;
            permit_excused <= 1'b0;
            ahead_discard <= 1'b0;
        end else begin
            heads_void <= heads_void_next;
            passes_owed <= passes_owed_next;
            head_void_due <= (heads_void_next != 3'd0) | (passes_owed_next != 10'd0);

            if (head_lost)
                permit_excused <= 1'b1;
            else if (ahead_start | permit_lapse)
                permit_excused <= 1'b0;

            if (ahead_void)
                ahead_discard <= 1'b1;
            else if (ahead_start)
                ahead_discard <= 1'b0;
        end
    end

    // errors and map-valid
    // While the map is not valid every record is ignored, so a missing
    // record or a break in the order can not damage this frame's map. Such
    // errors are therefore neither reported nor held against the frame,
    // which after a reset or an order error would otherwise keep the map
    // invalid for one more frame.
    reg input_error;
    reg map_whole;
    reg last_row_pending;

    wire underrun = underrun_event & map_valid;

    // A frame start that cuts the last row's completion off leaves that
    // frame's map incomplete, so the map is not valid for the new frame.
    wire map_cut = frame_start & ~map_whole;

    // A frame taller than the one before is seen at its first extra line,
    // while its last row may still be completing with the map. A size
    // change is ignored until that completion ends, because heights are
    // even and the next extra line clears the map after it.
    wire map_clear = (size_change & ~last_row_pending) | underrun | order_error | out_drop_frame | map_cut;
    wire map_set = completion_done & frame_same_size & ~input_error;

    always @(posedge clk) begin
        if (rst) begin
            input_error <= 1'b0;
            map_whole <= 1'b0;
            last_row_pending <= 1'b0;
            map_valid <= 1'b0;
            in_underrun <= 1'b0;
            in_order <= 1'b0;
        end else begin
            in_underrun <= underrun;
            in_order <= order_error & map_valid;

            if (frame_start)
                input_error <= 1'b0;
            else if ((miss_event | order_error) & map_valid)
                input_error <= 1'b1;

            if (frame_start)
                map_whole <= 1'b0;
            else if (completion_done)
                map_whole <= 1'b1;

            if (frame_start | completion_done)
                last_row_pending <= 1'b0;
            else if (frame_end)
                last_row_pending <= 1'b1;

            if (map_clear)
                map_valid <= 1'b0;
            else if (map_set)
                map_valid <= 1'b1;
        end
    end

endmodule
