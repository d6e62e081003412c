// Four-state reset check of an lsl_top netlist, from unknown flops and memories
`timescale 1ns/1ps

module top_reset_xcheck_tb;

    localparam real CLK_PERIOD = 0.941176;
    localparam real REG_PERIOD = 4.0;
    localparam logic [7:0] ID_INDEX = 8'h00;
    localparam logic [7:0] CONTROL_INDEX = 8'h01;
    localparam int RELEASE_EDGES = 2;
    localparam int LINE_BEATS = 32;
    localparam int FRAME_LINES = 8;
    localparam int LINE_BLANK = 100;
    localparam int FRAME_BLANK = 200;

    // Reset values of the configuration under test
    logic [31:0] expected_id;
    logic [31:0] expected_control;

    // Ports
    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        vi_valid = 1'b0;
    logic        vi_fs = 1'b0;
    logic        vi_ls = 1'b0;
    logic [59:0] vi_rgb = 60'd0;
    logic        m_axis_tready = 1'b1;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = 8'd0;
    logic [31:0] reg_wdata = 32'd0;

    wire         vo_valid;
    wire         vo_fs;
    wire         vo_ls;
    wire  [59:0] vo_rgb;
    wire         s_axis_tready;
    wire         m_axis_tvalid;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tlast;
    wire         m_axis_tuser;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [17:0] scan_out;

    lsl_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .vi_valid     (vi_valid),
        .vi_fs        (vi_fs),
        .vi_ls        (vi_ls),
        .vi_rgb       (vi_rgb),
        .vo_valid     (vo_valid),
        .vo_fs        (vo_fs),
        .vo_ls        (vo_ls),
        .vo_rgb       (vo_rgb),
        .s_axis_tvalid(1'b0),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata (64'd0),
        .s_axis_tlast (1'b0),
        .s_axis_tuser (1'b0),
        .s_axis_tdest (1'b0),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tlast (m_axis_tlast),
        .m_axis_tuser (m_axis_tuser),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (18'd0),
        .scan_out     (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

    // Failures, the first 20 in full and then a count for each name
    int failures = 0;
    int misses_of [string];
    realtime first_miss [string];
    realtime last_miss [string];

    task automatic miss(string name, string value);
        failures++;
        if (failures <= 20) begin
            $display("%t FAIL %s = %s", $realtime, name, value);
        end
        if (!misses_of.exists(name)) begin
            misses_of[name] = 0;
            first_miss[name] = $realtime;
        end
        misses_of[name]++;
        last_miss[name] = $realtime;
    endtask

    // Control outputs, sampled at the falling edge of each domain's clock
    bit core_checked = 1'b0;
    bit reg_checked = 1'b0;
    int core_samples = 0;
    int reg_samples = 0;

    always @(negedge clk) begin
        if (core_checked) begin
            core_samples++;
            if ($isunknown(vo_valid)) miss("vo_valid", $sformatf("%b", vo_valid));
            if ($isunknown(vo_fs)) miss("vo_fs", $sformatf("%b", vo_fs));
            if ($isunknown(vo_ls)) miss("vo_ls", $sformatf("%b", vo_ls));
            if ($isunknown(s_axis_tready)) miss("s_axis_tready", $sformatf("%b", s_axis_tready));
            if ($isunknown(m_axis_tvalid)) miss("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
            if ($isunknown(m_axis_tlast)) miss("m_axis_tlast", $sformatf("%b", m_axis_tlast));
            if ($isunknown(m_axis_tuser)) miss("m_axis_tuser", $sformatf("%b", m_axis_tuser));
            if (vo_valid === 1'b1 && $isunknown(vo_rgb)) miss("vo_rgb", $sformatf("%h", vo_rgb));
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) miss("m_axis_tdata", $sformatf("%h", m_axis_tdata));
        end
    end

    always @(negedge reg_clk) begin
        if (reg_checked) begin
            reg_samples++;
            if ($isunknown(reg_ack)) miss("reg_ack", $sformatf("%b", reg_ack));
            if (reg_ack === 1'b1 && $isunknown(reg_rdata)) miss("reg_rdata", $sformatf("%h", reg_rdata));
        end
    end

    // Handshake outputs in reset. From the fall of its reset pin until the
    // shell's synchronizer releases, on the second rising edge after the pin
    // rises, a domain must hold its handshake outputs at 0. Every change of
    // them and every clock edge in that window is checked.
    int core_edges = RELEASE_EDGES;
    int port_edges = RELEASE_EDGES;
    int core_held_samples = 0;
    int port_held_samples = 0;
    realtime core_fall = -1.0;
    realtime port_fall = -1.0;

    always @(posedge clk) begin
        if (rst_n === 1'b1 && core_edges < RELEASE_EDGES) core_edges++;
    end

    always @(posedge reg_clk) begin
        if (reg_rst_n === 1'b1 && port_edges < RELEASE_EDGES) port_edges++;
    end

    function automatic bit core_held();
        return rst_n !== 1'b1 || core_edges < RELEASE_EDGES;
    endfunction

    function automatic bit port_held();
        return reg_rst_n !== 1'b1 || port_edges < RELEASE_EDGES;
    endfunction

    always @(negedge rst_n) begin
        core_edges = 0;
        core_fall = $realtime;
    end

    always @(negedge reg_rst_n) begin
        port_edges = 0;
        port_fall = $realtime;
    end

    always @(s_axis_tready, m_axis_tvalid, vo_valid, posedge clk, negedge clk) begin
        if (core_fall >= 0.0 && $realtime > core_fall && core_held()) begin
            core_held_samples++;
            if ({s_axis_tready, m_axis_tvalid, vo_valid} !== 3'b000) begin
                miss("s_axis_tready, m_axis_tvalid, vo_valid in the core reset",
                     $sformatf("%b%b%b", s_axis_tready, m_axis_tvalid, vo_valid));
            end
        end
    end

    always @(reg_ack, posedge reg_clk, negedge reg_clk) begin
        if (port_fall >= 0.0 && $realtime > port_fall && port_held()) begin
            port_held_samples++;
            if (reg_ack !== 1'b0) miss("reg_ack in the register-port reset", $sformatf("%b", reg_ack));
        end
    end

    // Reset of one domain: the pin falls a third of a period after a rising
    // edge, and the outputs are read before they could see another edge.
    // It then releases on a falling edge, and the checks open on the third
    // rising edge.
    int core_busy = 0;
    int port_busy = 0;

    task automatic core_reset(int cycles, string name);
        logic [2:0] previous;
        @(posedge clk) #(CLK_PERIOD / 3);
        previous = {s_axis_tready, m_axis_tvalid, vo_valid};
        rst_n = 1'b0;
        #0.001;
        $display("%s: s_axis_tready, m_axis_tvalid, vo_valid %b before the fall, %b 1 ps after",
                 name, previous, {s_axis_tready, m_axis_tvalid, vo_valid});
        if ({s_axis_tready, m_axis_tvalid, vo_valid} !== 3'b000) begin
            miss("s_axis_tready, m_axis_tvalid, vo_valid 1 ps after rst_n fell",
                 $sformatf("%b%b%b", s_axis_tready, m_axis_tvalid, vo_valid));
        end
        if (previous === 3'b111) core_busy++;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        core_checked = 1'b1;
    endtask

    task automatic reg_reset(int cycles, string name);
        logic previous;
        @(posedge reg_clk) #(REG_PERIOD / 3);
        previous = reg_ack;
        reg_rst_n = 1'b0;
        #0.001;
        $display("%s: reg_ack %b before the fall, %b 1 ps after", name, previous, reg_ack);
        if (reg_ack !== 1'b0) miss("reg_ack 1 ps after reg_rst_n fell", $sformatf("%b", reg_ack));
        if (previous === 1'b1) port_busy++;
        repeat (cycles) @(negedge reg_clk);
        reg_req = 1'b0;
        reg_rst_n = 1'b1;
        repeat (3) @(posedge reg_clk);
        reg_checked = 1'b1;
    endtask

    // Register access, four-phase. A read compares the data at the
    // acknowledge with the expected value.
    task automatic access(bit write, logic [7:0] index, logic [31:0] data, string name);
        @(posedge reg_clk) #0.1;
        reg_we = write;
        reg_addr = index;
        reg_wdata = write ? data : 32'd0;
        reg_req = 1'b1;
        fork
            begin
                wait (reg_ack === 1'b1);
                @(negedge reg_clk);
                if (!write && reg_rdata !== data) begin
                    miss($sformatf("reg_rdata of %s", name), $sformatf("%h, expected %h", reg_rdata, data));
                end
            end
            begin
                repeat (40) @(posedge reg_clk);
                miss("reg_ack", "no acknowledge in 40 cycles");
            end
        join_any
        disable fork;
        @(posedge reg_clk) #0.1;
        reg_req = 1'b0;
        reg_we = 1'b0;
        wait (reg_ack !== 1'b1);
    endtask

    // A read left with its request high, so that reg_ack stays up
    task automatic hold_read(logic [7:0] index);
        @(posedge reg_clk) #0.1;
        reg_we = 1'b0;
        reg_addr = index;
        reg_req = 1'b1;
        fork
            wait (reg_ack === 1'b1);
            repeat (40) @(posedge reg_clk);
        join_any
        disable fork;
        @(posedge reg_clk);
    endtask

    // Video frames of 64 by 8 pixels, with the map output stalled so that
    // its first beat waits at m_axis
    bit video_on = 1'b0;

    initial begin
        wait (video_on);
        forever begin
            for (int line = 0; line < FRAME_LINES; line++) begin
                for (int beat = 0; beat < LINE_BEATS; beat++) begin
                    @(posedge clk) #0.1;
                    vi_valid = 1'b1;
                    vi_fs = line == 0 && beat == 0;
                    vi_ls = beat == 0;
                    vi_rgb = {2{10'(beat * 16), 10'(line * 64), 10'(beat + line)}};
                end
                @(posedge clk) #0.1;
                {vi_valid, vi_fs, vi_ls, vi_rgb} = '0;
                repeat (LINE_BLANK - 1) @(posedge clk);
            end
            repeat (FRAME_BLANK) @(posedge clk);
        end
    end

    task automatic wait_busy();
        int cycles;
        cycles = 0;
        while (!(s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1 && vo_valid === 1'b1) && cycles < 4000) begin
            @(posedge clk);
            cycles++;
        end
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 10);

        if (!$value$plusargs("reset_id=%h", expected_id) || $isunknown(expected_id)) begin
            $error("RESET XCHECK FAIL: no readable +reset_id");
            $finish;
        end
        if (!$value$plusargs("reset_control=%h", expected_control) || $isunknown(expected_control)) begin
            $error("RESET XCHECK FAIL: no readable +reset_control");
            $finish;
        end
        $display("expected ID %h CONTROL %h", expected_id, expected_control);

        // Both resets from the unknown start
        fork
            core_reset(8, "core reset from X");
            reg_reset(4, "register-port reset from X");
        join
        repeat (50) @(posedge clk);
        access(1'b0, ID_INDEX, expected_id, "ID after both resets");
        access(1'b0, CONTROL_INDEX, expected_control, "CONTROL after both resets");

        // CONTROL is written away from its reset value first, so that each
        // reset alone shows whether it restores the register or keeps it.
        access(1'b1, CONTROL_INDEX, expected_control ^ 32'd1, "CONTROL");
        access(1'b0, CONTROL_INDEX, expected_control ^ 32'd1, "CONTROL after the write");

        // Each reset alone, the register-port one with reg_ack high and the
        // core one with video passing and a map beat waiting
        hold_read(ID_INDEX);
        reg_reset(4, "register-port reset, reg_ack up");
        repeat (10) @(posedge reg_clk);
        access(1'b0, CONTROL_INDEX, expected_control ^ 32'd1, "CONTROL after the register-port reset");
        m_axis_tready = 1'b0;
        video_on = 1'b1;
        wait_busy();
        core_reset(8, "core reset in traffic");
        m_axis_tready = 1'b1;
        repeat (50) @(posedge clk);
        access(1'b0, ID_INDEX, expected_id, "ID after the core reset");
        access(1'b0, CONTROL_INDEX, expected_control, "CONTROL after the core reset");

        $display("held in reset: %0d clk and %0d reg_clk samples; resets in traffic: %0d core, %0d register-port",
                 core_held_samples, port_held_samples, core_busy, port_busy);
        if (core_busy != 1 || port_busy != 1) begin
            miss("resets in traffic", "the handshake outputs were not all high before the fall");
        end
        foreach (misses_of[name]) begin
            $display("FAIL %s: %0d samples from %t to %t", name, misses_of[name], first_miss[name], last_miss[name]);
        end
        if (failures == 0 && core_samples > 100 && reg_samples > 20 && core_held_samples > 20 && port_held_samples > 10) begin
            $display("RESET XCHECK PASS (%0d clk and %0d reg_clk samples)", core_samples, reg_samples);
        end else begin
            $error("RESET XCHECK FAIL: %0d unknown or wrong values, %0d clk and %0d reg_clk samples",
                   failures, core_samples, reg_samples);
        end
        $finish;
    end

    initial begin
        #20000;
        $error("RESET XCHECK FAIL: time-out");
        $finish;
    end

endmodule
