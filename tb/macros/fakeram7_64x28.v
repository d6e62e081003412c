// Simulation model of the 64x28 single-port SRAM macro
//
// One access per enabled edge. A read returns the old word, and so does the
// read half of a write. With ce_in low the output holds.
module fakeram7_64x28 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [27:0] wd_in,
    output reg  [27:0] rd_out
);

    reg [27:0] mem [0:63];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
