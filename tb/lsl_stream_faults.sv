// Map stream faults that the testbench's own source does not make
//
// It stands beside the testbench under the bench's top, lsl_bench, and
// drives the testbench's stream signals. A bench run whose case folder
// holds faults.hex (the case writers write it) gets the faults that it
// lists; a run without the file gets none. The file holds the number of faults, then two words per
// fault: the frame whose stream it changes, and its kind:
//
//   0  the first beat of the pass (LA0's first) without tuser
//   1  the first beat of the pass with tdest 1
//
// The first beat is held back until the map output of the frame before is
// complete, so that the error falls in that frame's vertical blanking after
// its last completion row, as from a source that sends each map once it is
// whole. The source's own state (frame, step and beat of its stream) says
// which beat is shown; the fault forces the port's sideband while that beat
// waits and releases it in the cycle that the block takes the beat.
module lsl_stream_faults;

    localparam int MAX_FAULTS = 16;

    logic [31:0] fault_words [0:2 * MAX_FAULTS];
    int fault_count = 0;
    int next_fault = 0;
    bit holding = 1'b0;
    bit breaking = 1'b0;

    initial begin
        string test_name;
        string cases_dir;
        string path;
        int fd;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("cases=%s", cases_dir)) begin
            cases_dir = "tests/cases";
        end
        path = {cases_dir, "/", test_name, "/faults.hex"};
        fd = $fopen(path, "r");
        if (fd != 0) begin
            $fclose(fd);
            $readmemh(path, fault_words);
            fault_count = int'(fault_words[0]);
            if (fault_count < 0 || fault_count > MAX_FAULTS) begin
                $error("lsl_stream_faults: %s lists %0d faults, at most %0d", path, fault_count, MAX_FAULTS);
                fault_count = 0;
            end
            $display("lsl_stream_faults: %0d faults from %s", fault_count, path);
        end
    end

    function automatic int fault_frame(int index);
        return int'(fault_words[1 + 2 * index]);
    endfunction

    function automatic int fault_kind(int index);
        return int'(fault_words[2 + 2 * index]);
    endfunction

    // The frame before has written its whole map.
    function automatic bit map_complete(int frame);
        return frame <= 0 || lsl_bench.tb.map_rows[frame - 1] >= int'(lsl_bench.tb.frame_words[16 * (frame - 1) + 10]);
    endfunction

    // After the source has shown its beat on the falling edge
    always @(negedge lsl_bench.tb.clk) begin
        #0.1;
        if (next_fault < fault_count && !breaking && lsl_bench.tb.source_active && lsl_bench.tb.source_shown
                && lsl_bench.tb.source_frame == fault_frame(next_fault) && lsl_bench.tb.source_step == 0
                && lsl_bench.tb.source_beat == 0) begin
            if (!map_complete(lsl_bench.tb.source_frame)) begin
                if (!holding) begin
                    holding = 1'b1;
                    force lsl_bench.tb.s_axis_tvalid = 1'b0;
                end
            end else begin
                if (holding) begin
                    holding = 1'b0;
                    force lsl_bench.tb.s_axis_tvalid = 1'b1;
                end
                breaking = 1'b1;
                if (fault_kind(next_fault) == 1) begin
                    force lsl_bench.tb.s_axis_tdest = 1'b1;
                end else begin
                    force lsl_bench.tb.s_axis_tuser = 1'b0;
                end
                $display("[%0t] lsl_stream_faults: frame %0d, first beat %s", $time, lsl_bench.tb.source_frame,
                         fault_kind(next_fault) == 1 ? "with tdest 1" : "without tuser");
            end
        end
    end

    // The block takes the beat on this rising edge: the source shows its
    // next beat on the falling edge, with its own sideband.
    always @(posedge lsl_bench.tb.clk) begin
        #0.1;
        if (breaking && lsl_bench.tb.source_taken) begin
            release lsl_bench.tb.s_axis_tvalid;
            release lsl_bench.tb.s_axis_tdest;
            release lsl_bench.tb.s_axis_tuser;
            breaking = 1'b0;
            next_fault++;
        end
    end

endmodule
