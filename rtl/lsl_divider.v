// Restoring divider, one quotient bit per cycle
//
// The dividend must be below divisor << QUOTIENT_WIDTH, so the quotient
// fits and the top DIVISOR_WIDTH bits of the dividend start as the
// remainder. QUOTIENT_WIDTH is 2 to 15. The quotient is valid once busy
// has fallen after a start.
module lsl_divider #(
    parameter QUOTIENT_WIDTH = 8,
    parameter DIVISOR_WIDTH  = 11
) (
    input  wire                                     clk,
    input  wire                                     rst,
    input  wire                                     start,
    input  wire [QUOTIENT_WIDTH+DIVISOR_WIDTH-1:0]  dividend,
    input  wire [DIVISOR_WIDTH-1:0]                 divisor,
    output wire [QUOTIENT_WIDTH-1:0]                quotient,
    output wire                                     busy
);

    reg [3:0]                steps;
    reg [DIVISOR_WIDTH-1:0]  remainder;
    reg [QUOTIENT_WIDTH-1:0] bits;
    reg [DIVISOR_WIDTH-1:0]  divisor_q;

    wire [DIVISOR_WIDTH:0] shifted;
    wire [DIVISOR_WIDTH:0] trial;

    assign shifted = {remainder, bits[QUOTIENT_WIDTH-1]};
    assign trial = shifted - {1'b0, divisor_q};

    // step counter
    always @(posedge clk) begin
        if (rst) begin
            steps <= 4'd0;
        end else if (start) begin
            steps <= QUOTIENT_WIDTH[3:0];
        end else if (busy) begin
            steps <= steps - 1'b1;
        end
    end

    // dividend bits shift out as quotient bits shift in
    always @(posedge clk) begin
        if (start) begin
            remainder <= dividend[QUOTIENT_WIDTH+DIVISOR_WIDTH-1:QUOTIENT_WIDTH];
            bits <= dividend[QUOTIENT_WIDTH-1:0];
            divisor_q <= divisor;
        end else if (busy) begin
            if (trial[DIVISOR_WIDTH]) begin
                remainder <= shifted[DIVISOR_WIDTH-1:0];
                bits <= {bits[QUOTIENT_WIDTH-2:0], 1'b0};
            end else begin
                remainder <= trial[DIVISOR_WIDTH-1:0];
                bits <= {bits[QUOTIENT_WIDTH-2:0], 1'b1};
            end
        end
    end

    assign busy = (steps != 4'd0);
    assign quotient = bits;

endmodule
