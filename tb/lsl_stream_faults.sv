// Map stream faults that the testbench's own source does not make
//
// It stands beside the testbench under the bench's top, lsl_bench, and
// drives the testbench's stream signals. A bench run whose case folder
// holds faults.hex (the case writers write it) gets the faults that it
// lists; a run without the file gets none. The file holds the number of
// faults, then three words per fault: the frame whose stream it changes,
// its kind, and a count of cycles:
//
//   0  the first beat of the pass (LA0's first) without tuser
//   1  the first beat of the pass with tdest 1
//   2  the first beat of the pass offered late: held back until the count
//      of cycles after the start of the pass's own frame, and sent whole
//
// Kinds 0 and 1 hold the first beat back until the map output of the frame
// before is complete, so that the error falls in that frame's vertical
// blanking after its last completion row, as from a source that sends each
// map once it is whole; their count is 0. Kind 2 is a source that sends
// every map in turn but one of them late, so the ones after it are late too.
// The source's own state (frame, step and beat of its stream) says which
// beat is shown; the fault forces the port's sideband while that beat waits
// and releases it in the cycle that the block takes the beat.
module lsl_stream_faults;

    localparam int MAX_FAULTS = 16;

    logic [31:0] fault_words [0:3 * MAX_FAULTS];
    longint frame_start_cycle [int];
    longint cycle = 0;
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
            for (int i = 0; i < fault_count; i++) begin
                if (fault_kind(i) > 2) begin
                    $error("lsl_stream_faults: %s: fault %0d has the unknown kind %0d", path, i, fault_kind(i));
                end
            end
            $display("lsl_stream_faults: %0d faults from %s", fault_count, path);
        end
    end

    function automatic int fault_frame(int index);
        return int'(fault_words[1 + 3 * index]);
    endfunction

    function automatic int fault_kind(int index);
        return int'(fault_words[2 + 3 * index]);
    endfunction

    function automatic longint fault_cycles(int index);
        return longint'(fault_words[3 + 3 * index]);
    endfunction

    // The frame before has written its whole map.
    function automatic bit map_complete(int frame);
        return frame <= 0 || lsl_bench.tb.map_rows[frame - 1] >= int'(lsl_bench.tb.frame_words[16 * (frame - 1) + 10]);
    endfunction

    // Kind 2: the count of cycles since the pass's own frame started has
    // not passed.
    function automatic bit held_late(int index, int frame);
        return fault_kind(index) == 2
            && (!frame_start_cycle.exists(frame) || cycle < frame_start_cycle[frame] + fault_cycles(index));
    endfunction

    // the cycle at which each frame's video starts
    always @(posedge lsl_bench.tb.clk) begin
        cycle++;
        if (lsl_bench.tb.frame_started >= 0 && !frame_start_cycle.exists(lsl_bench.tb.frame_started)) begin
            frame_start_cycle[lsl_bench.tb.frame_started] = cycle;
        end
    end

    // After the source has shown its beat on the falling edge
    always @(negedge lsl_bench.tb.clk) begin
        #0.1;
        if (next_fault < fault_count && !breaking && lsl_bench.tb.source_active && lsl_bench.tb.source_shown
                && lsl_bench.tb.source_frame == fault_frame(next_fault) && lsl_bench.tb.source_step == 0
                && lsl_bench.tb.source_beat == 0) begin
            if (!map_complete(lsl_bench.tb.source_frame) || held_late(next_fault, lsl_bench.tb.source_frame)) begin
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
                end else if (fault_kind(next_fault) == 0) begin
                    force lsl_bench.tb.s_axis_tuser = 1'b0;
                end
                $display("[%0t] lsl_stream_faults: frame %0d, first beat %s", $time, lsl_bench.tb.source_frame,
                         fault_kind(next_fault) == 1 ? "with tdest 1"
                         : fault_kind(next_fault) == 0 ? "without tuser"
                         : $sformatf("offered %0d cycles after its frame start", fault_cycles(next_fault)));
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
