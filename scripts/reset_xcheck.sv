// Four-state reset check of an lsl netlist, from unknown flops and memories
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real CLK_PERIOD = 0.941176;
    localparam real REG_PERIOD = 4.0;
    localparam logic [7:0] ID_INDEX = 8'h00;
    localparam logic [7:0] CONTROL_INDEX = 8'h01;

    // Reset values of the configuration under test
    logic [31:0] expected_id;
    logic [31:0] expected_control;

    // Ports
    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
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
    wire  [15:0] scan_out;

    lsl dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .vi_valid     (1'b0),
        .vi_fs        (1'b0),
        .vi_ls        (1'b0),
        .vi_rgb       (60'd0),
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
        .m_axis_tready(1'b1),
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
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

    // Checks, sampled at the falling edge of each domain's clock
    bit core_checked = 1'b0;
    bit reg_checked = 1'b0;
    int failures = 0;
    int core_samples = 0;
    int reg_samples = 0;

    task automatic miss(string name, string value);
        failures++;
        if (failures <= 20) begin
            $display("%t FAIL %s = %s", $realtime, name, value);
        end
    endtask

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

    // Reset of one domain: hold, release on a falling edge, and open its checks on the third rising edge
    task automatic core_reset(int cycles);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        core_checked = 1'b1;
    endtask

    task automatic reg_reset(int cycles);
        reg_rst_n = 1'b0;
        repeat (cycles) @(negedge reg_clk);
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
            core_reset(8);
            reg_reset(4);
        join
        repeat (50) @(posedge clk);
        access(1'b0, ID_INDEX, expected_id, "ID after both resets");
        access(1'b0, CONTROL_INDEX, expected_control, "CONTROL after both resets");

        // CONTROL is written away from its reset value first, so that each
        // reset alone shows whether it restores the register or keeps it.
        access(1'b1, CONTROL_INDEX, expected_control ^ 32'd1, "CONTROL");
        access(1'b0, CONTROL_INDEX, expected_control ^ 32'd1, "CONTROL after the write");

        // Each reset alone
        reg_reset(4);
        repeat (10) @(posedge reg_clk);
        access(1'b0, CONTROL_INDEX, expected_control ^ 32'd1, "CONTROL after the register-port reset");
        core_reset(8);
        repeat (50) @(posedge clk);
        access(1'b0, ID_INDEX, expected_id, "ID after the core reset");
        access(1'b0, CONTROL_INDEX, expected_control, "CONTROL after the core reset");

        if (failures == 0 && core_samples > 100 && reg_samples > 20) begin
            $display("RESET XCHECK PASS (%0d clk and %0d reg_clk samples)", core_samples, reg_samples);
        end else begin
            $error("RESET XCHECK FAIL: %0d unknown or wrong values, %0d clk and %0d reg_clk samples",
                   failures, core_samples, reg_samples);
        end
        $finish;
    end

    initial begin
        #5000;
        $error("RESET XCHECK FAIL: time-out");
        $finish;
    end

endmodule
