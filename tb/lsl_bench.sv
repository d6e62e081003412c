// Top of the bench runs: the testbench, and beside it the map stream
// faults that its own source does not make (tb/lsl_stream_faults.sv)
module lsl_bench;

    lsl_tb tb ();

    lsl_stream_faults faults ();

endmodule
