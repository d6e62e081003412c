// Self-checking testbench of the trial top lsl_top on the block's cases
`timescale 1ns/1ps

module lsl_top_tb;

    localparam int MAX_FRAMES = 256;
    localparam int MAX_RECTS = 4096;
    localparam int MAX_OPS = 8192;
    localparam int MAX_VO = 65536;
    localparam int MAX_M = 262144;
    localparam int MAX_OVERRIDE = 131072;
    localparam int DRAM_WORDS = 518400;
    localparam longint unsigned HASH_WEIGHT = 64'h9E3779B97F4A7C15;

    localparam int NO_STREAM = 'h01;
    localparam int CUT_STREAM = 'h02;
    localparam int OUT_BACKPRESSURE = 'h04;
    localparam int OUT_HEAVY_BACKPRESSURE = 'h08;
    localparam int IN_BURSTS = 'h10;
    localparam int IN_STALL = 'h20;
    localparam int IN_BREAK_ORDER = 'h40;
    localparam int IN_LOOKAHEAD_TUSER = 'h80;
    localparam int AFTER_RESET = 'h100;
    localparam int MAP_NOT_VALID = 'h200;

    // timing at the top's pins
    localparam int LATENCY = 8;
    localparam int HELD_BEATS = 10;
    localparam int RELEASE_EDGES = 2;
    localparam int ACK_RISE_FIRST = 7;
    localparam int ACK_RISE_LAST = 8;
    localparam int ACK_FALL = 3;
    localparam int CANCEL_BEFORE = 4;
    localparam int COMPLETE_AFTER = 5;

    // clocks
    real period_ns = 0.941176;
    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.941176;
        end
    end

    always #(period_ns / 2.0) clk = ~clk;

    initial begin
        #1.37;
        forever #2.0 reg_clk = ~reg_clk;
    end

    // design under test
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        vi_valid = 1'b0;
    logic        vi_fs = 1'b0;
    logic        vi_ls = 1'b0;
    logic [59:0] vi_rgb = '0;
    logic        vo_valid;
    logic        vo_fs;
    logic        vo_ls;
    logic [59:0] vo_rgb;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [63:0] s_axis_tdata = '0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tdest = 1'b0;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic        m_axis_tuser;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [17:0] scan_in = '0;
    logic [17:0] scan_out;

    lsl_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .vi_valid(vi_valid),
        .vi_fs(vi_fs),
        .vi_ls(vi_ls),
        .vi_rgb(vi_rgb),
        .vo_valid(vo_valid),
        .vo_fs(vo_fs),
        .vo_ls(vo_ls),
        .vo_rgb(vo_rgb),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tdest(s_axis_tdest),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // case files
    string test_name;
    logic [31:0] frame_words [0:16*MAX_FRAMES-1];
    logic [31:0] rect_words [0:8*MAX_RECTS-1];
    logic [31:0] program_words [0:4*MAX_OPS-1];
    logic [63:0] vo_expected [0:MAX_VO-1];
    logic [63:0] m_expected [0:MAX_M-1];
    logic [63:0] override_words [0:MAX_OVERRIDE-1];
    logic [31:0] limits [0:1];
    int frame_total;

    function automatic int fw(int frame, int field);
        return int'(frame_words[16 * frame + field]);
    endfunction

    // errors
    int errors = 0;
    int shown = 0;
    bit trace = 1'b0;

    task automatic fail(string message);
        errors++;
        if (shown < 400) begin
            $display("[%0t] ERROR %s", $time, message);
            shown++;
        end
    endtask

    // cycle count
    longint cycle = 0;
    longint core_reset_assert = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Reset windows at the top's pins. A counter holds the clock edges since
    // its reset pin rose. The synchronizer releases on edge RELEASE_EDGES and
    // the registers behind the four pins still clear on that edge, so a pin
    // may rise from the next edge on.
    int core_edges = 0;
    int port_edges = 0;
    int core_resets = 0;
    int port_resets = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1 && core_edges < 1000000) begin
            core_edges <= core_edges + 1;
        end
    end

    always @(posedge reg_clk) begin
        if (reg_rst_n === 1'b1 && port_edges < 1000000) begin
            port_edges <= port_edges + 1;
        end
    end

    function automatic bit core_held();
        return rst_n !== 1'b1 || (test_mode !== 1'b1 && core_edges <= RELEASE_EDGES);
    endfunction

    function automatic bit port_held();
        return reg_rst_n !== 1'b1 || (test_mode !== 1'b1 && port_edges <= RELEASE_EDGES);
    endfunction

    // The pins must fall with the reset pin, before any clock edge.
    always @(negedge rst_n) begin
        core_edges = 0;
        core_reset_assert = cycle;
        core_resets++;
        #0.001;
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || vo_valid !== 1'b0) begin
            fail($sformatf("1 ps after rst_n fell: s_axis_tready %b, m_axis_tvalid %b, vo_valid %b, expected all low",
                           s_axis_tready, m_axis_tvalid, vo_valid));
        end
    end

    always @(negedge reg_rst_n) begin
        port_edges = 0;
        port_resets++;
        #0.001;
        if (reg_ack !== 1'b0) begin
            fail($sformatf("1 ps after reg_rst_n fell: reg_ack %b, expected low", reg_ack));
        end
    end

    always @(posedge s_axis_tready) begin
        if (cycle > 2 && core_held()) begin
            fail($sformatf("s_axis_tready rose in the core reset (%0d edges after rst_n rose)", core_edges));
        end
    end

    always @(posedge m_axis_tvalid) begin
        if (cycle > 2 && core_held()) begin
            fail($sformatf("m_axis_tvalid rose in the core reset (%0d edges after rst_n rose)", core_edges));
        end
    end

    always @(posedge vo_valid) begin
        if (cycle > 2 && core_held()) begin
            fail($sformatf("vo_valid rose in the core reset (%0d edges after rst_n rose)", core_edges));
        end
    end

    always @(posedge reg_ack) begin
        if ($realtime > 20.0 && port_held()) begin
            fail($sformatf("reg_ack rose in the register-port reset (%0d edges after reg_rst_n rose)", port_edges));
        end
    end

    always @(posedge clk) begin
        if (cycle > 2 && core_held() && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || vo_valid !== 1'b0)) begin
            fail("s_axis_tready, m_axis_tvalid or vo_valid not low in the core reset");
        end
    end

    always @(posedge reg_clk) begin
        if ($realtime > 20.0 && port_held() && reg_ack !== 1'b0) begin
            fail("reg_ack not low in the register-port reset");
        end
    end

    // pictures
    function automatic logic [29:0] pixel(int frame, int x, int y);
        logic [29:0] value;
        int first;
        int count;
        value = '0;
        first = fw(frame, 4);
        count = fw(frame, 5);
        for (int i = first; i < first + count; i++) begin
            int x0;
            int y0;
            int x1;
            int y1;
            int kind;
            x0 = int'(rect_words[8 * i]);
            y0 = int'(rect_words[8 * i + 1]);
            x1 = int'(rect_words[8 * i + 2]);
            y1 = int'(rect_words[8 * i + 3]);
            kind = int'(rect_words[8 * i + 4]);
            if (x >= x0 && x < x1 && y >= y0 && y < y1) begin
                case (kind)
                    0: value = rect_words[8 * i + 5][29:0];
                    1: value = ((x >> 1) & 1) != 0 ? rect_words[8 * i + 5][29:0] : rect_words[8 * i + 6][29:0];
                    2: value = {x[9:0], y[9:0], x[9:0] ^ y[9:0]};
                    default: value = (((x >> 1) ^ (y >> 1)) & 1) != 0 ? rect_words[8 * i + 5][29:0]
                                                                      : rect_words[8 * i + 6][29:0];
                endcase
            end
        end
        return value;
    endfunction

    function automatic longint unsigned weight(int index);
        longint unsigned position;
        position = longint'(2 * index + 1);
        return position * HASH_WEIGHT;
    endfunction

    // video source
    int frames_allowed = 0;
    int frame_started = -1;
    int frame_ended = -1;
    int line_now = 0;
    longint last_line_end = 0;
    int video_frame = -1;
    int video_line = 0;
    int video_beat = 0;
    int sample_beat = 0;
    longint vi_cycles = 0;
    bit video_active = 1'b0;
    int video_next = 0;
    int video_gap = 0;

    // The source runs on the falling edge and goes on through a core reset.
    always @(negedge clk) begin
        vi_valid = 1'b0;
        vi_fs = 1'b0;
        vi_ls = 1'b0;
        vi_rgb = '0;
        if (!video_active && rst_n === 1'b1 && video_next < frame_total && frames_allowed > video_next
                && cycle - last_line_end >= longint'(fw(video_next, 3))) begin
            video_active = 1'b1;
            video_frame = video_next;
            video_line = 0;
            video_beat = 0;
            video_gap = 0;
            frame_started = video_next;
            line_now = 0;
        end
        if (video_active) begin
            if (video_gap > 0) begin
                video_gap--;
            end else if (video_beat < fw(video_frame, 0) / 2) begin
                vi_valid = 1'b1;
                vi_fs = video_line == 0 && video_beat == 0;
                vi_ls = video_beat == 0;
                vi_rgb = {pixel(video_frame, 2 * video_beat + 1, video_line), pixel(video_frame, 2 * video_beat, video_line)};
                line_now = video_line;
                sample_beat = video_beat;
                video_beat++;
            end else begin
                video_beat = 0;
                video_line++;
                if (video_line == fw(video_frame, 1)) begin
                    video_active = 1'b0;
                    frame_ended = video_frame;
                    last_line_end = cycle;
                    video_next++;
                end else begin
                    video_gap = fw(video_frame, 2) - 1;
                end
            end
        end
    end

    // pixel output checks
    typedef struct packed {
        logic        valid;
        logic        fs;
        logic        ls;
        logic [59:0] rgb;
        int          frame;
        int          line;
        int          beat;
        logic        care;
        logic        raw;
    } beat_t;

    beat_t history [0:LATENCY] = '{default: '0};
    bit raw_until_fs = 1'b0;
    longint unsigned line_hash = 0;
    bit line_input_equal = 1'b1;
    int model_lines [0:MAX_FRAMES-1];
    int input_lines [0:MAX_FRAMES-1];
    int checked_lines [0:MAX_FRAMES-1];
    bit verdict_ready [0:MAX_FRAMES-1];
    longint vo_beats = 0;
    longint first_vi_fs = -1;
    longint first_vo_fs = -1;
    int rgb_in_reset_shown = 0;

    // A beat at the pins is processed when the block samples it out of
    // reset, that is from the second edge after rst_n rises.
    always @(posedge clk) begin
        beat_t sample;
        beat_t out;
        sample.valid = vi_valid;
        sample.fs = vi_fs;
        sample.ls = vi_ls;
        sample.rgb = vi_rgb;
        sample.frame = video_frame;
        sample.line = video_line;
        sample.beat = sample_beat;
        sample.care = rst_n === 1'b1 && core_edges >= RELEASE_EDGES - 1;
        if (vi_valid && vi_fs) begin
            raw_until_fs = 1'b0;
        end
        sample.raw = raw_until_fs;
        for (int i = LATENCY; i > 0; i--) begin
            history[i] = history[i - 1];
        end
        history[0] = sample;
        if (vi_valid && sample.care) begin
            vi_cycles++;
            if (first_vi_fs < 0 && vi_fs) begin
                first_vi_fs = cycle;
            end
        end
        out = history[LATENCY];

        if (vo_valid === 1'b1 && vo_fs === 1'b1 && first_vo_fs < 0 && first_vi_fs >= 0) begin
            first_vo_fs = cycle;
        end
        if (rst_n !== 1'b1 && cycle > core_reset_assert + 2 && vo_rgb !== '0 && rgb_in_reset_shown < 4) begin
            rgb_in_reset_shown++;
            fail("vo_rgb not 0 in the core reset");
        end
        if (out.care && history[0].care) begin
            if (vo_valid !== out.valid || vo_fs !== out.fs || vo_ls !== out.ls) begin
                fail($sformatf("vo_valid/fs/ls %b%b%b, input %0d cycles earlier %b%b%b (frame %0d line %0d beat %0d)",
                               vo_valid, vo_fs, vo_ls, LATENCY, out.valid, out.fs, out.ls, out.frame, out.line,
                               out.beat));
            end
            if (vo_valid !== 1'b1 && vo_rgb !== '0) begin
                fail("vo_rgb not 0 while vo_valid is low");
            end
        end
        if (vo_valid === 1'b1 && out.care && out.valid) begin
            int mode;
            vo_beats++;
            mode = fw(out.frame, 6);
            if (out.beat == 0) begin
                line_hash = 0;
                line_input_equal = 1'b1;
            end
            line_hash += {4'd0, vo_rgb} * weight(out.beat);
            if (vo_rgb !== out.rgb) begin
                line_input_equal = 1'b0;
            end
            if (out.raw && vo_rgb !== out.rgb) begin
                fail($sformatf("after core reset: frame %0d line %0d beat %0d vo_rgb %h, input %h",
                               out.frame, out.line, out.beat, vo_rgb, out.rgb));
            end
            if (out.beat == fw(out.frame, 0) / 2 - 1) begin
                bit model_equal;
                model_equal = line_hash == vo_expected[fw(out.frame, 7) + out.line];
                if (mode != 0) begin
                    checked_lines[out.frame]++;
                    if (model_equal) begin
                        model_lines[out.frame]++;
                    end
                    if (line_input_equal) begin
                        input_lines[out.frame]++;
                    end
                    if (mode == 1 && !model_equal) begin
                        fail($sformatf("pixels: frame %0d line %0d hash %h, expected %h (%s)", out.frame, out.line,
                                       line_hash, vo_expected[fw(out.frame, 7) + out.line],
                                       line_input_equal ? "equal to the input" : "not the input either"));
                    end
                end
                if (out.line == fw(out.frame, 1) - 1) begin
                    verdict_ready[out.frame] = 1'b1;
                end
            end
        end
    end

    // map output sink and DRAM stand-in store
    logic [63:0] dram [0:1][0:DRAM_WORDS-1];
    int bank_frame [0:1] = '{-1, -1};
    int bank_beats [0:1] = '{0, 0};
    int map_frame = -1;
    int next_map_frame = 0;
    int map_beat = 0;
    longint unsigned row_hash = 0;
    int map_rows [0:MAX_FRAMES-1];
    bit map_error_shown [0:MAX_FRAMES-1];
    bit m_hold = 1'b0;
    logic [65:0] m_held;
    bit m_after_reset = 1'b1;
    longint m_stalls = 0;

    // One stall of the sink in each frame without back-pressure, from the
    // cycle after the first beat of cell row STALL_ROW is taken. Within a
    // line the block sends a beat every fourth cycle. Its four-beat FIFO and
    // the output slice's two entries hold all beats of a stall of up to 22
    // cycles, one entry fewer only those of 18, so a stall of 20 cycles loses
    // a beat of the map unless every entry is used.
    localparam int STALL_ROW = 2;
    localparam int STALL_CYCLES = 20;
    int stall_left = 0;
    int stall_frame = -1;
    int stall_count = 0;

    always @(posedge clk) begin
        int flags;
        flags = frame_started >= 0 ? fw(frame_started, 12) : 0;

        if (!core_held() && m_hold) begin
            if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== m_held) begin
                fail("m_axis beat changed or withdrawn before it was taken");
            end
        end
        m_hold = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        m_held = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        if (m_hold) begin
            m_stalls++;
        end

        if (!core_held() && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            int beats_per_row;
            int row;
            int column;
            // Both slices and the block's FIFO lose their beats in a core reset.
            if (m_after_reset && m_axis_tuser !== 1'b1) begin
                fail("first m_axis beat after a core reset is not the first beat of a frame's map");
            end
            m_after_reset = 1'b0;
            if (m_axis_tuser) begin
                map_frame = next_map_frame;
                next_map_frame++;
                map_beat = 0;
                bank_frame[map_frame % 2] = map_frame;
                bank_beats[map_frame % 2] = 0;
            end
            if (map_frame >= 0 && map_frame < frame_total) begin
                beats_per_row = fw(map_frame, 0) / 8;
                row = map_beat / beats_per_row;
                column = map_beat % beats_per_row;
                if (map_beat < DRAM_WORDS) begin
                    dram[map_frame % 2][map_beat] = m_axis_tdata;
                end
                if (fw(map_frame, 8) != 0 && m_axis_tlast !== (column == beats_per_row - 1)) begin
                    fail($sformatf("map: frame %0d row %0d beat %0d tlast %b", map_frame, row, column, m_axis_tlast));
                end
                if (column == 0) begin
                    row_hash = 0;
                end
                row_hash += m_axis_tdata * weight(column);
                case (fw(map_frame, 8))
                    1: if (column == beats_per_row - 1 && row < fw(map_frame, 10)
                           && row_hash != m_expected[fw(map_frame, 9) + row] && !map_error_shown[map_frame]) begin
                        map_error_shown[map_frame] = 1'b1;
                        fail($sformatf("map: frame %0d row %0d hash %h, expected %h", map_frame, row, row_hash,
                                       m_expected[fw(map_frame, 9) + row]));
                    end
                    2: if (row < fw(map_frame, 10) && m_axis_tdata != m_expected[fw(map_frame, 9) + map_beat]
                           && !map_error_shown[map_frame]) begin
                        logic [63:0] expected;
                        map_error_shown[map_frame] = 1'b1;
                        expected = m_expected[fw(map_frame, 9) + map_beat];
                        for (int k = 0; k < 4; k++) begin
                            if (m_axis_tdata[16 * k +: 16] != expected[16 * k +: 16]) begin
                                fail($sformatf("map: frame %0d row %0d cell %0d: label %0d count %0d, expected label %0d count %0d",
                                               map_frame, row, 4 * column + k, m_axis_tdata[16 * k + 4 +: 9],
                                               m_axis_tdata[16 * k +: 4], expected[16 * k + 4 +: 9], expected[16 * k +: 4]));
                                break;
                            end
                        end
                    end
                    default: ;
                endcase
                if (row == STALL_ROW && column == 0 && beats_per_row >= 8 && stall_frame != map_frame
                        && (flags & (OUT_BACKPRESSURE | OUT_HEAVY_BACKPRESSURE)) == 0) begin
                    stall_frame = map_frame;
                    stall_left = STALL_CYCLES;
                    stall_count++;
                end
                map_beat++;
                bank_beats[map_frame % 2] = map_beat;
                if (column == beats_per_row - 1) begin
                    map_rows[map_frame] = row + 1;
                end
            end
        end

        if (stall_left > 0) begin
            m_axis_tready <= 1'b0;
            stall_left--;
        end else if ((flags & OUT_HEAVY_BACKPRESSURE) != 0) begin
            m_axis_tready <= ($urandom % 16) == 0;
        end else if ((flags & OUT_BACKPRESSURE) != 0) begin
            m_axis_tready <= ($urandom % 4) != 0;
        end else begin
            m_axis_tready <= 1'b1;
        end
    end

    // map input stream
    bit source_active = 1'b0;
    bit source_shown = 1'b0;
    bit source_taken = 1'b0;
    bit source_stalled = 1'b0;
    int source_frame = -1;
    int source_next = 0;
    int source_step = 0;
    int source_beat = 0;
    int source_wait = 0;
    longint s_gaps = 0;

    // The source does not see a core reset, so a stream in progress goes on after it.
    function automatic bit stream_alive(int frame);
        if ((fw(frame, 12) & CUT_STREAM) != 0 && frame_ended >= frame) begin
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // pass order LA0 LA1 LA2, then LA(r+3) C(r), then the last three completion rows
    function automatic int step_pass(int step, int rows);
        if (step < 3) begin
            return 0;
        end
        if (step < 3 + 2 * (rows - 3)) begin
            return (step - 3) % 2;
        end
        return 1;
    endfunction

    function automatic int step_row(int step, int rows);
        if (step < 3) begin
            return step;
        end
        if (step < 3 + 2 * (rows - 3)) begin
            return (step - 3) / 2 + 3 * (1 - (step - 3) % 2);
        end
        return rows - 3 + step - 3 - 2 * (rows - 3);
    endfunction

    // Beats taken ahead of use: the block's eight of each pass and the input
    // slice's two. While the map is not valid the block may discard beats as
    // fast as they come.
    int ahead_beats [0:1] = '{0, 0};
    bit ahead_shown [0:1] = '{1'b0, 1'b0};
    bit source_interrupted = 1'b0;

    function automatic int ahead_limit(int pass);
        int beats_per_row;
        int rows;
        int used_rows;
        beats_per_row = fw(source_frame, 15) & 'hFFFF;
        rows = fw(source_frame, 15) >> 16;
        if (source_interrupted
                || (fw(source_frame, 12) & (IN_BREAK_ORDER | IN_LOOKAHEAD_TUSER | IN_STALL | AFTER_RESET | MAP_NOT_VALID)) != 0
                || beats_per_row != fw(source_frame, 0) / 8 || rows != fw(source_frame, 1) / 2
                || frame_ended >= source_frame || frame_started > source_frame) begin
            return -1;
        end
        if (pass == 0) begin
            used_rows = frame_started < source_frame ? 3 : line_now / 2 + 4;
        end else begin
            used_rows = frame_started < source_frame ? 0 : line_now / 2;
        end
        return HELD_BEATS + beats_per_row * (used_rows < rows ? used_rows : rows);
    endfunction

    initial begin
        trace = $test$plusargs("trace");
    end

    always @(posedge clk) begin
        source_taken <= s_axis_tvalid && s_axis_tready === 1'b1 && rst_n === 1'b1;
    end

    // The input slice's tready falls only in the cycle after it took a beat
    // into its skid register.
    bit ready_before = 1'b0;
    bit taken_before = 1'b0;
    bit ready_fall_shown = 1'b0;

    always @(posedge clk) begin
        if (!core_held() && ready_before && s_axis_tready === 1'b0 && !taken_before && !ready_fall_shown) begin
            ready_fall_shown = 1'b1;
            fail("s_axis_tready fell in a cycle after no beat was taken");
        end
        ready_before = !core_held() && s_axis_tready === 1'b1;
        taken_before = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    end

    always @(negedge clk) begin
        int beats_per_row;
        int rows;
        int flags;
        int pass;
        int row;
        int index;
        bit ready;
        logic [63:0] data;
        if (source_shown && (source_taken || !stream_alive(source_frame))) begin
            if (trace && source_taken) begin
                $display("[%0t] s_axis frame %0d tdest %0d row %0d beat %0d, video frame %0d line %0d", $time,
                         source_frame, s_axis_tdest, step_row(source_step, fw(source_frame, 15) >> 16), source_beat,
                         video_frame, line_now);
            end
            if (source_taken) begin
                int limit;
                ahead_beats[s_axis_tdest]++;
                limit = ahead_limit(int'(s_axis_tdest));
                if (limit >= 0 && ahead_beats[s_axis_tdest] > limit && !ahead_shown[s_axis_tdest]) begin
                    ahead_shown[s_axis_tdest] = 1'b1;
                    fail($sformatf("s_axis took %0d %s beats of frame %0d by line %0d of frame %0d, at most %0d",
                                   ahead_beats[s_axis_tdest], s_axis_tdest ? "completion" : "look-ahead",
                                   source_frame, line_now, frame_started, limit));
                end
            end
            source_shown = 1'b0;
            source_beat++;
        end
        if (rst_n !== 1'b1) begin
            source_interrupted = 1'b1;
        end
        if (source_active && !stream_alive(source_frame)) begin
            source_active = 1'b0;
            source_shown = 1'b0;
        end
        if (!source_active && rst_n === 1'b1) begin
            while (source_next < frame_total && (fw(source_next, 12) & NO_STREAM) != 0) begin
                source_next++;
            end
            if (source_next < frame_total && frame_ended >= source_next - 1) begin
                source_active = 1'b1;
                source_frame = source_next;
                source_step = 0;
                source_beat = 0;
                source_wait = 0;
                source_stalled = 1'b0;
                ahead_beats = '{0, 0};
                ahead_shown = '{1'b0, 1'b0};
                source_interrupted = 1'b0;
                source_next++;
            end
        end
        if (source_active && !source_shown) begin
            flags = fw(source_frame, 12);
            beats_per_row = fw(source_frame, 15) & 'hFFFF;
            rows = fw(source_frame, 15) >> 16;
            if (source_beat == beats_per_row) begin
                source_beat = 0;
                source_step++;
            end
            if (source_step >= 2 * rows || beats_per_row == 0) begin
                source_active = 1'b0;
            end
        end
        if (source_active && !source_shown) begin
            pass = step_pass(source_step, rows);
            row = step_row(source_step, rows);
            index = row * beats_per_row + source_beat;
            ready = 1'b1;
            if (fw(source_frame, 11) != -1) begin
                data = override_words[fw(source_frame, 11) + index];
            end else if (bank_frame[(source_frame - 1) % 2] == source_frame - 1
                         && bank_beats[(source_frame - 1) % 2] > index) begin
                data = dram[(source_frame - 1) % 2][index];
            end else if (frame_ended >= source_frame || next_map_frame > source_frame
                         || (flags & AFTER_RESET) != 0) begin
                data = '0;
            end else begin
                ready = 1'b0;
            end
            if ((flags & IN_STALL) != 0 && pass == 1 && row == fw(source_frame, 13) && source_beat == 0
                    && !source_stalled) begin
                source_stalled = 1'b1;
                source_wait = fw(source_frame, 14);
            end
            if ((flags & IN_BURSTS) != 0 && source_wait == 0 && ($urandom % 3) == 0) begin
                source_wait = $urandom % 3;
            end
            if (source_wait > 0) begin
                source_wait--;
                ready = 1'b0;
                s_gaps++;
            end
            if (ready) begin
                source_shown = 1'b1;
                s_axis_tdata = data;
                s_axis_tlast = source_beat == beats_per_row - 1;
                s_axis_tuser = row == 0 && source_beat == 0;
                s_axis_tdest = pass[0];
                if ((flags & IN_BREAK_ORDER) != 0 && pass == 1 && row == fw(source_frame, 13) && source_beat == 0) begin
                    s_axis_tuser = 1'b1;
                end
                if ((flags & IN_LOOKAHEAD_TUSER) != 0 && pass == 0 && row == fw(source_frame, 13)
                        && source_beat == 0) begin
                    s_axis_tuser = 1'b1;
                end
            end
        end
        s_axis_tvalid = source_shown;
    end

    // register port
    // Edges are counted from the reg_clk edge that first samples reg_req high
    // at the top's pin (edge 0). The block samples the shell's copy one edge
    // later, so each of the block's edge rules moves by one edge here.
    int reg_edge = 0;
    int sample_edge = 0;
    int low_edge = 0;
    int reset_edge = -1;
    int ack_latency = 0;
    int memory_read_edges = 0;
    int port_release_edge = -100;
    int core_release_edge = -100;
    bit request_seen = 1'b0;
    bit reg_ack_seen = 1'b0;
    int ack_rise_low = 1000;
    int ack_rise_high = 0;
    int ack_fall_low = 1000;
    int ack_fall_high = 0;

    always @(posedge reg_clk) begin
        reg_edge++;
        if (reg_req === 1'b1 && !request_seen) begin
            request_seen = 1'b1;
            sample_edge = reg_edge;
            reset_edge = rst_n ? -1 : 0;
        end else if (reg_req !== 1'b1 && request_seen) begin
            request_seen = 1'b0;
            low_edge = reg_edge;
        end
    end

    always @(negedge rst_n) begin
        if (request_seen && reg_ack !== 1'b1 && reset_edge < 0) begin
            reset_edge = reg_edge - sample_edge;
        end
    end

    always @(posedge rst_n) begin
        core_release_edge = reg_edge;
    end

    always @(posedge reg_rst_n) begin
        port_release_edge = reg_edge;
    end

    // A read of OBJECT_DATA or STATS_* may wait up to one line for the memory,
    // and the first request after either reset may wait for its synchronizers.
    // A register-port reset that cuts off the return of an acknowledged access
    // leaves the block's core side to finish that handshake first, which took
    // the block nine edges more.
    function automatic int latency_limit();
        int limit;
        limit = ACK_RISE_LAST;
        if (reg_we === 1'b0 && (reg_addr == 8'h12 || reg_addr == 8'h14 || reg_addr == 8'h15)) begin
            limit += memory_read_edges;
        end
        if (sample_edge - port_release_edge <= RELEASE_EDGES + 1) begin
            limit += 10;
        end else if (sample_edge - core_release_edge <= 8) begin
            limit += 4;
        end
        return limit;
    endfunction

    // Judged from the first reg_clk edge on, once the power-on reset has
    // acted: a netlist starts from a random state.
    always @(posedge reg_ack) begin
        if (reg_edge > 0) begin
            if (trace) begin
                $display("[%0t] reg_ack rises, rst_n %b, reg_req %b, edge %0d after sampling, reset at edge %0d",
                         $time, rst_n, reg_req, reg_edge - sample_edge, reset_edge);
            end
            reg_ack_seen = 1'b1;
            ack_latency = reg_edge - sample_edge;
            if (!rst_n && (reset_edge < CANCEL_BEFORE || ack_latency < ACK_RISE_FIRST || ack_latency > ACK_RISE_LAST)) begin
                fail($sformatf("reg_ack rose in core reset (edge %0d after sampling, reset after edge %0d)",
                               ack_latency, reset_edge));
            end
            if (rst_n && reset_edge < 0) begin
                if (ack_latency < ACK_RISE_FIRST || ack_latency > latency_limit()) begin
                    fail($sformatf("reg_ack rose on edge %0d after sampling, expected %0d to %0d (reg_we %b, reg_addr 0x%02h)",
                                   ack_latency, ACK_RISE_FIRST, latency_limit(), reg_we, reg_addr));
                end
                if (ack_latency < ack_rise_low) ack_rise_low = ack_latency;
                if (ack_latency > ack_rise_high) ack_rise_high = ack_latency;
            end
            if (reg_req !== 1'b1) begin
                fail("reg_ack rose without a request");
            end
        end
    end

    always @(negedge reg_ack) begin
        if (reg_edge > 0) begin
            if (trace) begin
                $display("[%0t] reg_ack falls, rst_n %b, reg_req %b", $time, rst_n, reg_req);
            end
            if (reg_req === 1'b1 && reg_rst_n === 1'b1) begin
                fail("reg_ack fell while reg_req was high");
            end
            if (reg_rst_n === 1'b1 && !request_seen) begin
                if (reg_edge - low_edge != ACK_FALL) begin
                    fail($sformatf("reg_ack fell on edge %0d after reg_req was sampled low, expected %0d",
                                   reg_edge - low_edge, ACK_FALL));
                end
                if (reg_edge - low_edge < ack_fall_low) ack_fall_low = reg_edge - low_edge;
                if (reg_edge - low_edge > ack_fall_high) ack_fall_high = reg_edge - low_edge;
            end
        end
    end

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] value);
        int waited;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < 20000);
        if (waited >= 20000) begin
            fail($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
        end
        value = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < 20000);
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        reg_access(1'b1, address, data, ignored);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
        reg_access(1'b0, address, '0, value);
    endtask

    task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (((value ^ expected) & mask) !== '0) begin
            fail($sformatf("%s: register 0x%02h read %h, expected %h (mask %h) after frame %0d",
                           what, address, value, expected, mask, frame_ended));
        end
    endtask

    // core reset in mid-traffic
    // The reset falls between clock edges while the pins are busy, where the
    // case lets them be, so that the gating of the four pins is seen. A map
    // beat waiting at the pins in the first cycle after the release must be
    // taken as soon as the input slice is out of reset.
    int busy_resets = 0;

    task automatic core_reset(input int cycles);
        int waited;
        waited = 0;
        do begin
            @(posedge clk);
            #(period_ns * (0.2 + real'($urandom % 50) / 100.0));
            waited++;
        end while (!(vo_valid === 1'b1 && s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1) && waited < 400);
        if (vo_valid === 1'b1 && s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1) begin
            busy_resets++;
        end
        if (trace) begin
            $display("[%0t] core reset with vo_valid %b, s_axis_tready %b, m_axis_tvalid %b", $time, vo_valid,
                     s_axis_tready, m_axis_tvalid);
        end
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #(period_ns * (0.2 + real'($urandom % 50) / 100.0));
        rst_n = 1'b1;
        next_map_frame = frame_started + 1;
        raw_until_fs = 1'b1;
        m_after_reset = 1'b1;
        fork
            first_beat_after_reset();
        join_none
    endtask

    task automatic first_beat_after_reset();
        int edges;
        @(posedge clk);
        if (s_axis_tvalid !== 1'b1) begin
            fail("no map beat waits at s_axis in the first cycle after the core reset");
        end else begin
            edges = 1;
            while (s_axis_tready !== 1'b1 && edges < RELEASE_EDGES + 2) begin
                @(posedge clk);
                edges++;
            end
            if (s_axis_tready !== 1'b1 || s_axis_tvalid !== 1'b1) begin
                fail($sformatf("map beat offered in the first cycle after the core reset not taken by edge %0d",
                               edges));
            end
        end
    endtask

    // Core reset against a write, placed at delay_ps after the sampling edge.
    // Before edge 4 the write must be served after the reset, after edge 5 it
    // completes and the reset clears it, and between them either may happen.
    int race_window_completed = 0;
    int race_window_served = 0;

    task automatic race(input logic [7:0] address, input logic [31:0] fallback, input logic [31:0] data,
                        input int delay_ps, input int phase);
        realtime sampling;
        realtime offset;
        logic [31:0] value;
        int tries;
        int sampling_edge;
        int reset_after;
        int waited;
        bit completed;
        string where;

        // sampling edge in the wanted quarter of the clk period
        tries = 0;
        do begin
            @(negedge reg_clk);
            sampling = $realtime + 2.0;
            offset = sampling - period_ns / 2.0;
            offset = offset - period_ns * $floor(offset / period_ns);
            tries++;
        end while (int'($floor(4.0 * offset / period_ns)) != phase && tries < 16);

        reg_ack_seen = 1'b0;
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        sampling_edge = reg_edge + 1;
        fork
            begin
                #(2.0 + real'(delay_ps) / 1000.0);
                rst_n = 1'b0;
                reset_after = reg_edge - sampling_edge;
                repeat (12) @(posedge clk);
                #0.3;
                rst_n = 1'b1;
            end
            begin
                waited = 0;
                while (!reg_ack_seen && waited < 20000) begin
                    @(posedge reg_clk);
                    waited++;
                end
            end
        join
        where = $sformatf("race %0d ps after sampling, phase %0d, reset %0d edges after sampling", delay_ps, phase,
                          reset_after);
        if (!reg_ack_seen) begin
            fail($sformatf("%s: no reg_ack", where));
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < 20000);
        reg_read(address, value);

        // Outcome by the edge before the reset. The pin's acknowledge lags
        // the block's by an edge and a short reset can end before either, so
        // the register's value tells whether the write landed before the reset.
        completed = value == fallback;
        if (value != fallback && value != data) begin
            fail($sformatf("%s: read %h, expected %h served after the reset or reset value %h", where, value, data,
                           fallback));
        end else if (reset_after < CANCEL_BEFORE && completed) begin
            fail($sformatf("%s: write completed before the reset and was cleared, expected it served after",
                           where));
        end else if (reset_after >= COMPLETE_AFTER && !completed) begin
            fail($sformatf("%s: write served again after the reset, expected it to complete before", where));
        end
        if (reset_after == CANCEL_BEFORE) begin
            if (completed) begin
                race_window_completed++;
            end else begin
                race_window_served++;
            end
        end
    endtask

    task automatic ack_then_reset(input logic [7:0] address, input logic [31:0] fallback, input logic [31:0] data);
        logic [31:0] value;
        int waited;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < 20000);
        #1.1;
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge clk);
        if (reg_ack !== 1'b1) begin
            fail("reg_ack fell in a core reset before reg_req fell");
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < 20000);
        reg_read(address, value);
        if (value != fallback) begin
            fail($sformatf("access repeated after a core reset: register 0x%02h read %h, expected %h",
                           address, value, fallback));
        end
    endtask

    // register-port reset in mid-traffic
    // The reset falls between reg_clk edges while reg_ack is high, and the
    // first request is raised in the first reg_clk cycle after the release.
    task automatic reg_port_reset(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] value;
        int waited;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < 20000);
        #0.7;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (6) @(posedge reg_clk);
        #0.5;
        reg_rst_n = 1'b1;
        reg_read(8'h00, value);
        if (value != 32'h4C534C01) begin
            fail($sformatf("first access after register-port reset read ID %h", value));
        end
        reg_read(address, value);
        if (value != data) begin
            fail($sformatf("register 0x%02h read %h after a register-port reset, expected the acknowledged write %h",
                           address, value, data));
        end

        // A pulse that ends before the next reg_clk edge leaves the shell's
        // acknowledge register high for an edge, so only the synchronizer
        // keeps reg_ack low after the release.
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = address;
        reg_wdata = ~data;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < 20000);
        #0.7;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #1.0;
        reg_rst_n = 1'b1;
        reg_read(8'h00, value);
        if (value != 32'h4C534C01) begin
            fail($sformatf("first access after a short register-port reset read ID %h", value));
        end
    endtask

    // test mode
    // The shell's synchronizers pass the reset pin straight through, so
    // s_axis_tready rises on the first edge after rst_n.
    task automatic test_mode_release();
        @(posedge clk);
        test_mode = 1'b1;
        #(period_ns * 0.3);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        @(posedge clk);
        #(period_ns * 0.1);
        if (s_axis_tready !== 1'b1) begin
            fail("in test mode s_axis_tready did not rise on the first edge after rst_n");
        end
        repeat (4) @(posedge clk);
        test_mode = 1'b0;
    endtask

    // unknown outputs once the resets have acted
    bit unknown_shown = 1'b0;

    always @(posedge clk) begin
        if (cycle > 8 && !unknown_shown) begin
            if ($isunknown({vo_valid, vo_fs, vo_ls})) fail("unknown vo_valid, vo_fs or vo_ls");
            if ($isunknown(vo_rgb)) fail("unknown vo_rgb");
            if ($isunknown(s_axis_tready)) fail("unknown s_axis_tready");
            if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser})) fail("unknown m_axis_tvalid, tlast or tuser");
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) fail("unknown m_axis_tdata in a valid beat");
            if ($isunknown(scan_out)) fail("unknown scan_out");
            unknown_shown = errors > 0 && $isunknown({vo_valid, vo_fs, vo_ls, vo_rgb, s_axis_tready, m_axis_tvalid,
                                                     m_axis_tlast, m_axis_tuser, scan_out});
        end
    end

    // STATS_LO and STATS_HI of a label not in use are undefined, so X is allowed there.
    always @(posedge reg_clk) begin
        if ($realtime > 40.0 && ($isunknown(reg_ack)
                || (reg_ack === 1'b1 && reg_addr != 8'h14 && reg_addr != 8'h15 && $isunknown(reg_rdata)))) begin
            fail($sformatf("unknown reg_ack, or reg_rdata while reg_ack is high (address 0x%02h)", reg_addr));
        end
    end

    // program
    initial begin : program_run
        int op;
        int pc;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] value;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        for (int i = 0; i < 16 * MAX_FRAMES; i++) begin
            frame_words[i] = '0;
        end
        $readmemh({"tests/cases/", test_name, "/frames.hex"}, frame_words);
        $readmemh({"tests/cases/", test_name, "/rects.hex"}, rect_words);
        $readmemh({"tests/cases/", test_name, "/program.hex"}, program_words);
        $readmemh({"tests/cases/", test_name, "/vo.hex"}, vo_expected);
        $readmemh({"tests/cases/", test_name, "/m.hex"}, m_expected);
        $readmemh({"tests/cases/", test_name, "/override.hex"}, override_words);
        $readmemh({"tests/cases/", test_name, "/limits.hex"}, limits);
        if ($isunknown(limits[0]) || limits[0] == 0) begin
            fail($sformatf("no case files for test %s", test_name));
            finish_run();
        end

        // power-on reset of both domains
        repeat (20) @(posedge clk);
        #0.3;
        reg_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        frame_total = int'(limits[1]);
        for (int f = 0; f < frame_total; f++) begin
            int line_edges;
            line_edges = int'($ceil(real'(fw(f, 0) / 2 + fw(f, 2)) * period_ns / 4.0));
            if (line_edges > memory_read_edges) begin
                memory_read_edges = line_edges;
            end
        end
        repeat (4) @(posedge clk);

        pc = 0;
        forever begin
            op = int'(program_words[4 * pc]);
            a = program_words[4 * pc + 1];
            b = program_words[4 * pc + 2];
            c = program_words[4 * pc + 3];
            pc++;
            case (op)
                'h00: break;
                'h01: frames_allowed = int'(a);
                'h02: wait (frame_started >= int'(a));
                'h03: wait (frame_ended >= int'(a));
                'h04: repeat (a) @(posedge clk);
                'h05: reg_write(a[7:0], b);
                'h06: reg_check(a[7:0], b, c, $sformatf("op %0d", pc - 1));
                'h07: begin
                    int polls;
                    repeat (a) @(posedge clk);
                    polls = 0;
                    do begin
                        reg_read(8'h09, value);
                        polls++;
                    end while ((value[2] || (b[0] && !value[1])) && polls < 5000);
                    if (polls >= 5000) begin
                        fail($sformatf("resolver not idle after frame %0d (STATE %h)", frame_ended, value));
                    end
                end
                'h08: core_reset(int'(a));
                'h09: reg_port_reset(a[7:0], b);
                'h0A: begin
                    bit skipped;
                    int frame;
                    frame = int'(a);
                    reg_read(8'h08, value);
                    skipped = value[3];
                    reg_write(8'h08, 32'h8);
                    wait (verdict_ready[frame]);
                    if (b[0] && skipped) begin
                        fail($sformatf("vblank before frame %0d covers the bound but SHORT_VBLANK is set", frame));
                    end
                    if (c[0] && !skipped) begin
                        fail($sformatf("vblank before frame %0d is too short but SHORT_VBLANK is clear", frame));
                    end
                    if (skipped && input_lines[frame] != checked_lines[frame]) begin
                        fail($sformatf("frame %0d after SHORT_VBLANK: %0d of %0d lines differ from the input", frame,
                                       checked_lines[frame] - input_lines[frame], checked_lines[frame]));
                    end
                    if (!skipped && model_lines[frame] != checked_lines[frame]) begin
                        fail($sformatf("frame %0d without SHORT_VBLANK: %0d of %0d lines differ from the model", frame,
                                       checked_lines[frame] - model_lines[frame], checked_lines[frame]));
                    end
                    $display("vblank %0d before frame %0d: %s", fw(frame, 3), frame,
                             skipped ? "resolver abandoned, frame undimmed" : "frame dimmed as the model");
                end
                'h0B: wait (frame_started > int'(a) || (frame_started == int'(a) && line_now >= int'(b)));
                'h0C: race(a[7:0], {8'h0, a[31:8]}, b, int'($signed(c[27:0])), int'(c[31:28]));
                'h0D: ack_then_reset(a[7:0], {8'h0, a[31:8]}, b);
                'h0E: reg_write(8'h08, 32'h3F);
                default: fail($sformatf("unknown program operation %h", op));
            endcase
        end

        // let the last map rows and pixels drain
        repeat (4000) @(posedge clk);
        for (int f = 0; f < frame_total; f++) begin
            if (fw(f, 8) != 0 && map_rows[f] != fw(f, 10)) begin
                fail($sformatf("map: frame %0d has %0d rows, expected %0d", f, map_rows[f], fw(f, 10)));
            end
            if (fw(f, 6) != 0 && checked_lines[f] != fw(f, 1)) begin
                fail($sformatf("pixels: frame %0d has %0d lines out, expected %0d", f, checked_lines[f], fw(f, 1)));
            end
        end
        test_mode_release();
        finish_run();
    end

    // watchdog
    initial begin
        wait (frame_total > 0);
        wait (cycle > longint'(limits[0]) + longint'(limits[0]) / 8);
        fail($sformatf("watchdog: %0d cycles, frame %0d started, %0d ended", cycle, frame_started, frame_ended));
        finish_run();
    end

    task automatic finish_run();
        if (vi_cycles > 0) begin
            $display("FIGURE pixels_per_cycle %0.3f", 2.0 * real'(vo_beats) / real'(vi_cycles));
            if (first_vo_fs >= 0) begin
                $display("FIGURE pixel_latency_cycles %0d", first_vo_fs - first_vi_fs);
                if (first_vo_fs - first_vi_fs != LATENCY) begin
                    fail($sformatf("pixel latency %0d cycles, expected exactly %0d", first_vo_fs - first_vi_fs,
                                   LATENCY));
                end
            end
        end
        if (race_window_completed + race_window_served > 0) begin
            $display("races with the reset between edges %0d and %0d: %0d completed, %0d served after the reset",
                     CANCEL_BEFORE, COMPLETE_AFTER, race_window_completed, race_window_served);
        end
        $display("resets: %0d core (%0d with all three pins high), %0d register-port", core_resets, busy_resets,
                 port_resets);
        $display("reg_ack rose %0d to %0d edges after sampling and fell %0d to %0d edges after reg_req fell",
                 ack_rise_low, ack_rise_high, ack_fall_low, ack_fall_high);
        $display("stream stalls: %0d m_axis cycles held (%0d stalls of %0d cycles), %0d s_axis gaps", m_stalls,
                 stall_count, STALL_CYCLES, s_gaps);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
            $error("lsl_top_tb %s: %0d errors", test_name, errors);
        end
        $finish;
    endtask

endmodule
