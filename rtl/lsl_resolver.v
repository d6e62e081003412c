// Resolver: folds merged labels, tracks up to 64 objects and writes the remap table
//
// Once per frame, after label_done and the last statistics update, we fold
// every non-root label's entry into its root, give each large enough root
// an object (continuing the one it voted for, or a free one), and write
// label to object into u_remap. Objects live in u_objects with a valid
// vector in flops. A frame start during the run abandons it.
module lsl_resolver (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        frame_start,
    input  wire        frame_abort,
    input  wire        frame_end,
    input  wire        label_done,
    input  wire [9:0]  labels_used,
    input  wire        stats_idle,

    input  wire [10:0] cfg_min_cells,
    input  wire [7:0]  cfg_age_min,
    input  wire [3:0]  cfg_level_max,

    output wire        uf_res_ren,
    output wire [6:0]  uf_res_raddr,
    input  wire [63:0] uf_rdata,
    output wire        uf_res_wen,
    output wire [6:0]  uf_res_waddr,
    output wire [63:0] uf_res_wdata,
    output wire [63:0] uf_res_wmask,

    output wire        st_res_ren,
    output wire [8:0]  st_res_rlabel,
    // bits 63:62 of an entry carry nothing yet
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0] st_res_rdata,
    // verilator lint_on UNUSEDSIGNAL
    output wire        st_res_wen,
    output wire [8:0]  st_res_wlabel,
    output wire [63:0] st_res_wdata,

    output wire        resolver_busy,
    output reg         remap_valid,
    output wire [63:0] obj_valid_vec,
    output reg         short_vblank,
    output reg         object_exhaust,
    output wire [6:0]  object_count,

    input  wire        remap_ren,
    input  wire [6:0]  remap_raddr,
    output wire [63:0] remap_rdata,

    input  wire        obj_ren,
    input  wire [5:0]  obj_raddr,
    output wire [27:0] obj_rdata,

    input  wire        rb_obj_req,
    input  wire [5:0]  rb_obj_index,
    output reg         rb_obj_ack,
    output reg  [27:0] rb_obj_data
);

    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] WAIT       = 3'd1;
    localparam [2:0] FOLD       = 3'd2;
    localparam [2:0] MATCH_LOAD = 3'd3;
    localparam [2:0] MATCH      = 3'd4;
    localparam [2:0] REMAP      = 3'd5;
    localparam [2:0] FINISH     = 3'd6;

    // control, on the free clock
    reg [2:0]  state;
    reg [9:0]  last_label;
    reg        run_done;
    reg        run_pending;

    // run state, on the gated clock
    reg [63:0] valid;
    reg [63:0] assigned;
    reg [6:0]  valid_count;
    reg [6:0]  assigned_count;
    reg [9:0]  label;
    reg [10:0] remaining;
    reg [1:0]  phase;
    reg [3:0]  step;
    reg [8:0]  parent;
    reg [8:0]  next_parent;
    reg        fold_do;
    reg        prev_fold;
    reg [8:0]  prev_parent;
    reg [61:0] entry_child;
    reg [61:0] entry_root;
    reg        fold_fits;
    reg        fold_keep_child;
    reg [61:0] fold_sum;
    reg [35:0] parents;
    reg [35:0] next_parents;
    reg        no_object_q;
    reg        continuing;
    reg [5:0]  target;
    reg [7:0]  old_age;
    reg        free_any;
    reg [5:0]  free_index;
    reg [27:0] remap_entries;
    reg        prefetch_q1;
    reg        prefetch_q2;

    // object readback, on the free clock
    reg        rb_armed;
    reg        rb_pending;
    reg [5:0]  rb_index;
    reg        rb_issued;
    reg        rb_wait;
    reg        rb_arrived;

    integer    i;

    wire       run_clk;
    wire       abandon;
    wire       start_run;

    assign resolver_busy = (state != IDLE);
    assign obj_valid_vec = valid;
    assign object_count = valid_count;

    lsl_clock_gate u_run_gate (
        .clk        (clk),
        .enable     (resolver_busy | label_done | abandon | rst),
        .test_enable(scan_en),
        .gated_clk  (run_clk)
    );

    // A frame start abandons a run that is waiting or running, and also
    // one whose label_done arrives in the same cycle. A run is already owed
    // from frame_end on, so a frame start that cuts off the last row's
    // completion or its flatten abandons it too.
    assign abandon = (frame_start | frame_abort) & (run_pending | resolver_busy | label_done);
    assign start_run = (state == IDLE) & label_done & ~frame_start & ~frame_abort;

    // fold

    wire       fold_active;
    wire [9:0] label_next;
    wire       fold_fetch;
    wire       fold_end;

    wire [10:0] child_count;
    wire [18:0] child_luma;
    wire [14:0] child_persist;
    wire [5:0]  child_vote;
    wire [10:0] child_votes;
    wire [10:0] root_count;
    wire [18:0] root_luma;
    wire [14:0] root_persist;
    wire [5:0]  root_vote;
    wire [10:0] root_votes;
    wire [11:0] sum_count;
    wire        child_ahead;
    wire [10:0] votes_margin;
    wire        vote_same;
    wire [5:0]  merged_vote;
    wire [10:0] merged_votes;
    wire        in_range;
    wire        more_labels;

    // remaining = last label - label, so the range checks are a sign and
    // a zero test
    assign in_range = ~remaining[10];
    assign more_labels = in_range & (remaining != 11'd0);

    assign fold_active = (state == FOLD);
    assign label_next = label + 10'd1;
    assign fold_fetch = fold_active & (phase == 2'd0) & more_labels;
    assign fold_end = fold_active & (phase == 2'd1) & ~in_range;

    assign child_count = entry_child[10:0];
    assign child_luma = entry_child[29:11];
    assign child_persist = entry_child[44:30];
    assign child_vote = entry_child[50:45];
    assign child_votes = entry_child[61:51];
    assign root_count = entry_root[10:0];
    assign root_luma = entry_root[29:11];
    assign root_persist = entry_root[44:30];
    assign root_vote = entry_root[50:45];
    assign root_votes = entry_root[61:51];

    // votes: same candidate adds, else the larger counter wins by the margin
    assign vote_same = (child_vote == root_vote);
    assign child_ahead = (child_votes > root_votes);
    assign votes_margin = child_ahead ? child_votes - root_votes : root_votes - child_votes;
    assign merged_vote = (child_ahead & ~vote_same) ? child_vote : root_vote;
    assign merged_votes = vote_same ? child_votes + root_votes : votes_margin;

    assign sum_count = {1'b0, child_count} + {1'b0, root_count};

    // match

    wire       match_active;
    wire [8:0] scan_parent;
    wire       is_root;
    wire       prefetch;
    wire       entry_arrives;
    wire       decide;
    wire       big_enough;
    wire       vote_usable;
    wire       no_object;
    wire       small_done;
    wire       finalize;
    wire       advance;
    wire       match_end;
    wire       divide_busy;
    wire [7:0] brightness;
    wire [3:0] persist_mean;
    wire [7:0] age;
    wire [3:0] level;
    wire [27:0] object_entry;

    assign match_active = (state == MATCH);
    assign scan_parent = parents[9*label[1:0] +: 9];
    assign is_root = (label != 10'd0) & in_range & (scan_parent == label[8:0]);
    assign prefetch = match_active & (step == 4'd0) & (label[1:0] == 2'd0) & in_range & (remaining[9:2] != 8'd0);
    assign entry_arrives = match_active & (step == 4'd3);
    assign decide = match_active & (step == 4'd4);

    assign big_enough = (root_count >= cfg_min_cells);
    assign vote_usable = (root_votes != 11'd0) & valid[root_vote] & ~assigned[root_vote];
    assign no_object = ~big_enough | (~vote_usable & ~free_any);
    assign small_done = match_active & (step == 4'd5) & no_object_q;
    assign finalize = match_active & (step >= 4'd9) & ~divide_busy;
    assign advance = match_active & (((step == 4'd0) & ~is_root) | small_done | finalize);
    assign match_end = advance & (remaining == 11'd0);

    lsl_divider #(
        .QUOTIENT_WIDTH(8),
        .DIVISOR_WIDTH (11)
    ) u_brightness (
        .clk     (run_clk),
        .rst     (rst),
        .start   (decide),
        .dividend(root_luma),
        .divisor (root_count),
        .quotient(brightness),
        .busy    (divide_busy)
    );

    // done before the brightness quotient, so its busy is not needed
    /* verilator lint_off PINCONNECTEMPTY */
    lsl_divider #(
        .QUOTIENT_WIDTH(4),
        .DIVISOR_WIDTH (11)
    ) u_persistence (
        .clk     (run_clk),
        .rst     (rst),
        .start   (decide),
        .dividend(root_persist),
        .divisor (root_count),
        .quotient(persist_mean),
        .busy    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign age = ~continuing ? 8'd1 :
                 (old_age == 8'd255) ? 8'd255 :
                 old_age + 8'd1;
    assign level = (age < cfg_age_min) ? 4'd0 :
                   (brightness[7:4] > cfg_level_max) ? cfg_level_max :
                   brightness[7:4];
    assign object_entry = {3'b000, persist_mean, level, brightness, age, 1'b1};

    // remap

    wire       remap_active;
    wire       word_used;
    wire       remap_write;
    wire       remap_end;
    wire [1:0] lookup_slot;
    wire [6:0] lookup_word;
    wire [1:0] arrive_slot;
    wire [1:0] arrive_entry;
    wire       arrive_used;
    wire [6:0] root_object;

    assign remap_active = (state == REMAP);
    assign word_used = in_range & (last_label != 10'd0);
    assign remap_write = remap_active & (~word_used | (step == 4'd9));
    assign remap_end = remap_write & (label[9:2] == 8'd127);

    assign lookup_slot = step[1:0] - 2'd3;
    assign lookup_word = parents[9*lookup_slot + 2 +: 7];
    assign arrive_slot = step[1:0] - 2'd1;
    assign arrive_entry = parents[9*arrive_slot +: 2];
    assign arrive_used = ((label[9:2] != 8'd0) | (arrive_slot != 2'd0)) &
                         ((remaining[9:2] != 8'd0) | (remaining[1:0] >= arrive_slot));
    assign root_object = uf_rdata[16*arrive_entry + 9 +: 7];

    // run control

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            last_label <= 10'd0;
            remap_valid <= 1'b0;
            run_done <= 1'b0;
            run_pending <= 1'b0;
            short_vblank <= 1'b0;
            object_exhaust <= 1'b0;
        end else begin
            short_vblank <= abandon;
            object_exhaust <= decide & big_enough & ~vote_usable & ~free_any;

            if (frame_start | frame_abort)
                run_pending <= 1'b0;
            else if (frame_end)
                run_pending <= 1'b1;
            else if (start_run)
                run_pending <= 1'b0;

            if (frame_start | frame_abort) begin
                run_done <= 1'b0;
                // a frame that got no run must not use an older remap
                if (~run_done) begin
                    remap_valid <= 1'b0;
                end
            end

            if (abandon) begin
                state <= IDLE;
            end else begin
                case (state)
                    IDLE: begin
                        if (start_run) begin
                            state <= WAIT;
                            last_label <= labels_used;
                            remap_valid <= 1'b0;
                        end
                    end
                    WAIT: begin
                        if (stats_idle) begin
                            state <= FOLD;
                        end
                    end
                    FOLD: begin
                        if (fold_end) begin
                            state <= MATCH_LOAD;
                        end
                    end
                    MATCH_LOAD: begin
                        if (phase == 2'd2) begin
                            state <= MATCH;
                        end
                    end
                    MATCH: begin
                        if (match_end) begin
                            state <= REMAP;
                        end
                    end
                    REMAP: begin
                        if (remap_end) begin
                            state <= FINISH;
                        end
                    end
                    FINISH: begin
                        state <= IDLE;
                        remap_valid <= 1'b1;
                        run_done <= 1'b1;
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // run datapath

    always @(posedge run_clk) begin
        if (rst) begin
            valid <= 64'd0;
            valid_count <= 7'd0;
            label <= 10'd0;
            remaining <= 11'd0;
            phase <= 2'd0;
            step <= 4'd0;
            prefetch_q1 <= 1'b0;
            prefetch_q2 <= 1'b0;
        end else begin
            prefetch_q1 <= prefetch;
            prefetch_q2 <= prefetch_q1;

            if (abandon) begin
                valid <= 64'd0;
                valid_count <= 7'd0;
            end else if (state == FINISH) begin
                valid <= assigned;
                valid_count <= assigned_count;
            end

            case (state)
                WAIT: begin
                    label <= 10'd0;
                    remaining <= {1'b0, last_label};
                    phase <= 2'd0;
                    step <= 4'd0;
                end
                FOLD: begin
                    phase <= phase + 2'd1;
                    if (phase == 2'd3) begin
                        label <= label_next;
                        remaining <= remaining - 11'd1;
                    end
                    if (fold_end) begin
                        label <= 10'd0;
                        remaining <= {1'b0, last_label};
                        phase <= 2'd0;
                    end
                end
                MATCH_LOAD: begin
                    phase <= phase + 2'd1;
                end
                MATCH: begin
                    if (advance) begin
                        step <= 4'd0;
                        label <= label_next;
                        remaining <= remaining - 11'd1;
                    end else begin
                        step <= step + 4'd1;
                    end
                    if (match_end) begin
                        label <= 10'd0;
                        remaining <= {1'b0, last_label};
                    end
                end
                REMAP: begin
                    if (remap_write) begin
                        step <= 4'd0;
                        label <= label + 10'd4;
                        remaining <= remaining - 11'd4;
                    end else begin
                        step <= step + 4'd1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Fold slot of four cycles: child read at phase 0, root read at phase
    // 1, sums at phase 0 of the next slot and the root written at its
    // phase 1. That write lands one edge before the next root read, so a
    // root that repeats needs no bypass.
    always @(posedge run_clk) begin
        if (state == WAIT) begin
            parent <= 9'd0;
            fold_do <= 1'b0;
            prev_fold <= 1'b0;
            assigned <= 64'd0;
            assigned_count <= 7'd0;
        end

        if (fold_active) begin
            case (phase)
                // counts beyond 2047 keep the larger entry whole, the
                // root's on a tie
                2'd0: begin
                    fold_fits <= ~sum_count[11];
                    fold_keep_child <= (child_count > root_count);
                    fold_sum <= {merged_votes, merged_vote, child_persist + root_persist,
                                 child_luma + root_luma, sum_count[10:0]};
                end
                2'd2: begin
                    entry_child <= st_res_rdata[61:0];
                    next_parent <= uf_rdata[16*label_next[1:0] +: 9];
                end
                2'd3: begin
                    entry_root <= st_res_rdata[61:0];
                    prev_fold <= fold_do;
                    prev_parent <= parent;
                    parent <= next_parent;
                    fold_do <= more_labels & (next_parent != label_next[8:0]);
                end
                default: begin
                end
            endcase
        end

        // parents of the word in hand and of the next one
        if ((state == MATCH_LOAD) & (phase == 2'd2)) begin
            parents <= {uf_rdata[56:48], uf_rdata[40:32], uf_rdata[24:16], uf_rdata[8:0]};
        end
        if (prefetch_q2) begin
            next_parents <= {uf_rdata[56:48], uf_rdata[40:32], uf_rdata[24:16], uf_rdata[8:0]};
        end
        if (advance & (label[1:0] == 2'd3)) begin
            parents <= next_parents;
        end

        // match of one root
        if (entry_arrives) begin
            entry_root <= st_res_rdata[61:0];
        end
        if (decide) begin
            no_object_q <= no_object;
            continuing <= vote_usable;
            target <= vote_usable ? root_vote : free_index;
        end
        if (match_active & (step == 4'd8)) begin
            old_age <= obj_rdata[8:1];
        end
        if (finalize) begin
            assigned[target] <= 1'b1;
            assigned_count <= assigned_count + 7'd1;
        end

        // lowest object free for a new root
        free_any <= ~&(valid | assigned);
        free_index <= 6'd0;
        for (i = 63; i >= 0; i = i - 1) begin
            if (~valid[i] & ~assigned[i]) begin
                free_index <= i[5:0];
            end
        end

        // remap word
        if (remap_active & (step == 4'd2)) begin
            parents <= {uf_rdata[56:48], uf_rdata[40:32], uf_rdata[24:16], uf_rdata[8:0]};
        end
        // Entries arrive in slot order and shift in from the top. A write
        // at a variable 7-bit offset is avoided because its synthesized form
        // selects below bit 0, which simulators do not read alike.
        if (remap_active & (step >= 4'd5) & (step <= 4'd8)) begin
            remap_entries <= {(arrive_used ? root_object : 7'd0), remap_entries[27:7]};
        end
    end

    // table ports

    wire       remap_read;
    wire [6:0] uf_object;
    wire [5:0] uf_shift;
    wire       res_obj_req;
    wire [5:0] res_obj_addr;
    wire       rb_issue;
    wire       rb_take;
    wire [63:0] remap_word;

    assign remap_read = remap_active & word_used & ((step == 4'd0) | ((step >= 4'd3) & (step <= 4'd6)));
    assign uf_res_ren = fold_fetch | ((state == MATCH_LOAD) & (phase == 2'd0)) | prefetch | remap_read;
    assign uf_res_raddr = fold_active ? label_next[8:2] :
                          match_active ? label[8:2] + 7'd1 :
                          (remap_active & (step != 4'd0)) ? lookup_word :
                          label[8:2];

    // object of a root in bits 15:9 of its own entry
    assign uf_object = finalize ? {1'b1, target} : 7'd0;
    assign uf_shift = {label[1:0], 4'd9};
    assign uf_res_wen = small_done | finalize;
    assign uf_res_waddr = label[8:2];
    assign uf_res_wdata = {57'd0, uf_object} << uf_shift;
    assign uf_res_wmask = {57'd0, 7'h7f} << uf_shift;

    assign st_res_ren = (fold_active & fold_do & (phase[1] == 1'b0)) | (match_active & (step == 4'd1));
    assign st_res_rlabel = (fold_active & (phase == 2'd1)) ? parent : label[8:0];
    assign st_res_wen = fold_active & (phase == 2'd1) & prev_fold;
    assign st_res_wlabel = prev_parent;
    assign st_res_wdata = fold_fits ? {2'b00, fold_sum} :
                          fold_keep_child ? {2'b00, entry_child} :
                          {2'b00, entry_root};

    assign remap_word = {9'd0, remap_entries[27:21], 9'd0, remap_entries[20:14],
                         9'd0, remap_entries[13:7], 9'd0, remap_entries[6:0]};

    lsl_rf_128x64 u_remap (
        .clk  (clk),
        .ren  (remap_ren),
        .raddr(remap_raddr),
        .rdata(remap_rdata),
        .wen  (remap_write),
        .waddr(label[8:2]),
        .wdata(word_used ? remap_word : 64'd0),
        .wmask({64{1'b1}})
    );

    // object table: the resolver, then the map reader, then readback
    assign res_obj_req = (match_active & (step == 4'd5) & ~no_object_q & continuing) | finalize;
    assign res_obj_addr = target;
    assign rb_issue = rb_pending & ~res_obj_req & ~obj_ren;

    lsl_sram_64x28 u_objects (
        .clk  (clk),
        .req  (res_obj_req | obj_ren | rb_issue),
        .write(finalize),
        .addr (res_obj_req ? res_obj_addr : obj_ren ? obj_raddr : rb_index),
        .wdata(object_entry),
        .rdata(obj_rdata)
    );

    // object readback: one request at a time, a held request is taken once
    assign rb_take = rb_obj_req & rb_armed & ~rb_pending & ~rb_issued & ~rb_wait & ~rb_arrived;

    always @(posedge clk) begin
        if (rst) begin
            rb_armed <= 1'b1;
            rb_pending <= 1'b0;
            rb_issued <= 1'b0;
            rb_wait <= 1'b0;
            rb_arrived <= 1'b0;
            rb_obj_ack <= 1'b0;
        end else begin
            if (rb_take) begin
                rb_armed <= 1'b0;
                rb_pending <= 1'b1;
            end else begin
                if (~rb_obj_req) begin
                    rb_armed <= 1'b1;
                end
                if (rb_issue) begin
                    rb_pending <= 1'b0;
                end
            end
            rb_issued <= rb_issue;
            rb_wait <= rb_issued;
            rb_arrived <= rb_wait;
            rb_obj_ack <= rb_arrived;
        end
    end

    always @(posedge clk) begin
        if (rb_take) begin
            rb_index <= rb_obj_index;
        end
        if (rb_arrived) begin
            rb_obj_data <= valid[rb_index] ? obj_rdata : 28'd0;
        end
    end

endmodule
