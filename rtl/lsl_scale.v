// One pixel scaled by the gain factor, (component * factor) >> 8
module lsl_scale (
    input  wire [29:0] pixel,
    input  wire [8:0]  factor,
    output wire [29:0] scaled
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] red;
    wire [17:0] green;
    wire [17:0] blue;
    /* verilator lint_on UNUSEDSIGNAL */

    assign red = {8'd0, pixel[29:20]} * {9'd0, factor};
    assign green = {8'd0, pixel[19:10]} * {9'd0, factor};
    assign blue = {8'd0, pixel[9:0]} * {9'd0, factor};

    assign scaled = {red[17:8], green[17:8], blue[17:8]};

endmodule
