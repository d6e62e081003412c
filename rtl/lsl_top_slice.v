// AXI4-Stream register slice with a skid register
//
// Both sides see registers only: out_valid and out_data come from the main
// register, and in_ready is a register that is high while the skid register
// is empty. A beat that arrives while the main register is stalled goes into
// the skid register, and in_ready falls in the next cycle. in_ready is a
// register of its own, not the inverse of skid_valid, so that it is low
// throughout a reset. The top CONTROL bits of the main register (tlast and
// the like) are cleared by the reset, so that they are never unknown at a
// pin, with or without a valid beat.
module lsl_top_slice #(
    parameter WIDTH = 64,
    parameter CONTROL = 1
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             ready_q;
    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire accept;
    wire main_free;

    assign accept = in_valid & ready_q;
    assign main_free = ~main_valid | out_ready;

    // control
    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (main_free) begin
                main_valid <= 1'b1;
                skid_valid <= 1'b0;
                ready_q <= 1'b1;
            end
        end else if (main_free) begin
            main_valid <= accept;
            ready_q <= 1'b1;
        end else if (accept) begin
            skid_valid <= 1'b1;
            ready_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
        end
    end

    // data
    always @(posedge clk) begin
        if (rst) begin
            main_data[WIDTH-1:WIDTH-CONTROL] <= {CONTROL{1'b0}};
        end else if (skid_valid) begin
            if (main_free) begin
                main_data <= skid_data;
            end
        end else if (accept) begin
            if (main_free) begin
                main_data <= in_data;
            end else begin
                skid_data <= in_data;
            end
        end
    end

    assign in_ready = ready_q;
    assign out_valid = main_valid;
    assign out_data = main_data;

endmodule
