// Linked flag of every label in the current row
module lsl_label_flags (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       clear,
    input  wire       set,
    input  wire [8:0] set_label,
    input  wire [8:0] look_label,
    output wire       look_flag
);

    reg  [511:0] flag;
    wire         flag_clk;

    lsl_clock_gate u_flag_gate (
        .clk        (clk),
        .enable     (clear | set),
        .test_enable(scan_en),
        .gated_clk  (flag_clk)
    );

    always @(posedge flag_clk) begin
        if (clear) begin
            flag <= 512'd0;
        end else begin
            flag[set_label] <= 1'b1;
        end
    end

    assign look_flag = flag[look_label];

endmodule
