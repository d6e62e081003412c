// Sobel magnitude of one pixel against the edge threshold, two pipeline stages
module lsl_sobel (
    input  wire       clk,
    input  wire [7:0] threshold,
    input  wire [7:0] above_left,
    input  wire [7:0] above,
    input  wire [7:0] above_right,
    input  wire [7:0] left,
    input  wire [7:0] right,
    input  wire [7:0] below_left,
    input  wire [7:0] below,
    input  wire [7:0] below_right,
    output reg        edge_flag
);

    // column and row sums
    wire [9:0] right_sum = {2'd0, above_right} + {1'b0, right, 1'b0} + {2'd0, below_right};
    wire [9:0] left_sum = {2'd0, above_left} + {1'b0, left, 1'b0} + {2'd0, below_left};
    wire [9:0] below_sum = {2'd0, below_left} + {1'b0, below, 1'b0} + {2'd0, below_right};
    wire [9:0] above_sum = {2'd0, above_left} + {1'b0, above, 1'b0} + {2'd0, above_right};

    reg [10:0] gradient_x;
    reg [10:0] gradient_y;

    always @(posedge clk) begin
        gradient_x <= {1'b0, right_sum} - {1'b0, left_sum};
        gradient_y <= {1'b0, below_sum} - {1'b0, above_sum};
    end

    // magnitude and threshold
    wire [9:0] magnitude_x = gradient_x[10] ? 10'd0 - gradient_x[9:0] : gradient_x[9:0];
    wire [9:0] magnitude_y = gradient_y[10] ? 10'd0 - gradient_y[9:0] : gradient_y[9:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] magnitude = {1'b0, magnitude_x} + {1'b0, magnitude_y};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        edge_flag <= magnitude[10:3] >= threshold;
    end

endmodule
