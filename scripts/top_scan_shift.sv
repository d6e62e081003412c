// Scan shift through the 18 chains of an lsl_top netlist, the block's netlist under u_lsl
`timescale 1ns/1ps

module top_scan_shift_tb;

    `include "top_scan_chains.svh"

    localparam int CHAINS = 18;

    localparam real PERIOD = 10.0;
    localparam int PATTERN = 160;

    // Ports
    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [17:0] scan_in = '0;
    wire  [17:0] scan_out;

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

    lsl_top dut (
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
        .reg_req      (1'b0),
        .reg_we       (1'b0),
        .reg_addr     (8'd0),
        .reg_wdata    (32'd0),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Both clocks in phase at the shift period
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) reg_clk = ~reg_clk;

    // Streams: alternating, walking one, walking zero, then pseudo-random
    // per chain. A chain gives its stream back after its length, inverted
    // where it holds an odd number of inversions.
    logic stream [CHAINS][];

    task automatic make_streams(int cycles);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [15:0] lfsr;
            lfsr = 16'hACE1 ^ 16'(chain);
            stream[chain] = new[cycles];
            for (int k = 0; k < cycles; k++) begin
                if (k < 32) begin
                    stream[chain][k] = k[0];
                end else if (k < 64) begin
                    stream[chain][k] = (k % 8) == ((k / 8) % 8);
                end else if (k < 96) begin
                    stream[chain][k] = (k % 8) != ((k / 8) % 8);
                end else begin
                    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                    stream[chain][k] = lfsr[0];
                end
            end
        end
    endtask

    // Shift
    int   longest;
    int   cycles;
    logic seen [CHAINS][];

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] > longest) begin
                longest = CHAIN_LENGTH[chain];
            end
        end
        cycles = longest + PATTERN;
        make_streams(cycles);
        for (int chain = 0; chain < CHAINS; chain++) begin
            seen[chain] = new[cycles];
        end

        for (int k = 0; k < cycles; k++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stream[chain][k];
            end
            #(PERIOD / 2 - 1.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][k] = scan_out[chain];
            end
            #(PERIOD / 2 + 1.0);
        end

        report();
        $finish;
    end

    function automatic string clock_name(int chain);
        return chain == 15 || chain == 17 ? "reg_clk" : "clk";
    endfunction

    // Check each chain, and on a miss look for the stream at another delay
    task automatic report();
        int failures;
        failures = 0;
        $display("chain length   clock result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int   length;
            int   misses;
            int   found;
            logic invert;
            length = CHAIN_LENGTH[chain];
            invert = CHAIN_INVERT[chain];
            misses = 0;
            for (int k = length; k < cycles; k++) begin
                if (seen[chain][k] !== (stream[chain][k - length] ^ invert)) begin
                    misses++;
                end
            end
            if (length == 0) begin
                misses = 1;
            end
            found = -1;
            if (misses > 0) begin
                for (int delay = 0; delay < cycles - PATTERN / 2 && found < 0; delay++) begin
                    for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
                        bit match;
                        match = 1'b1;
                        for (int k = delay; k < cycles && match; k++) begin
                            match = seen[chain][k] === (stream[chain][k - delay] ^ polarity[0]);
                        end
                        if (match) begin
                            found = delay;
                            invert = polarity[0];
                        end
                    end
                end
            end
            if (misses == 0) begin
                $display("%5d %6d %7s pass", chain, length, clock_name(chain));
            end else if (found >= 0) begin
                $display("%5d %6d %7s FAIL %0d bits differ; stream seen after %0d cycles, inversion %0d",
                         chain, length, clock_name(chain), misses, found, invert);
            end else begin
                $display("%5d %6d %7s FAIL %0d bits differ; stream not seen (last bit %b)",
                         chain, length, clock_name(chain), misses, seen[chain][cycles - 1]);
            end
            failures += misses > 0;
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $error("SCAN SHIFT FAIL: %0d chains", failures);
        end
    endtask

endmodule
