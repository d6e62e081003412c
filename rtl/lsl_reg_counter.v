// 16-bit event counter that stops at 0xFFFF
module lsl_reg_counter (
    input  wire        clk,
    input  wire        rst,
    input  wire        event_pulse,
    output reg  [15:0] count
);

    always @(posedge clk) begin
        if (rst) begin
            count <= 16'd0;
        end else if (event_pulse && count != 16'hFFFF) begin
            count <= count + 16'd1;
        end
    end

endmodule
