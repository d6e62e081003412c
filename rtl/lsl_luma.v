// Luma of one pixel, two pipeline stages
module lsl_luma (
    input  wire        clk,
    input  wire [29:0] rgb,
    output reg  [7:0]  luma
);

    wire [9:0] red = rgb[29:20];
    wire [9:0] green = rgb[19:10];
    wire [9:0] blue = rgb[9:0];

    reg [16:0] red_part;
    reg [16:0] green_half;
    reg [14:0] blue_part;

    // 77*R, 75*G and 29*B
    always @(posedge clk) begin
        red_part <= {1'b0, red, 6'd0} + {4'd0, red, 3'd0} + {5'd0, red, 2'd0} + {7'd0, red};
        green_half <= {1'b0, green, 6'd0} + {4'd0, green, 3'd0} + {6'd0, green, 1'd0} + {7'd0, green};
        blue_part <= {1'b0, blue, 4'd0} + {2'd0, blue, 3'd0} + {3'd0, blue, 2'd0} + {5'd0, blue};
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] sum = {1'b0, red_part} + {green_half, 1'b0} + {3'd0, blue_part};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        luma <= sum[17:10];
    end

endmodule
