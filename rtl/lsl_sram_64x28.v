// Single-port 64x28 object memory with registered pins
module lsl_sram_64x28 #(
    parameter [27:0] WDATA_USED = {28{1'b1}}
) (
    input  wire         clk,
    input  wire         req,
    input  wire         write,
    input  wire [5:0]   addr,
    input  wire [27:0] wdata,
    output reg  [27:0] rdata
);

    reg         ce_q;
    reg         we_q;
    reg [5:0]   addr_q;
    wire [27:0] rd_out;
    wire [27:0] wdata_pin;

    always @(posedge clk) begin
        ce_q <= req;
        we_q <= req & write;
        addr_q <= addr;
        rdata <= rd_out;
    end

    // Write data bits that the user never sets go to the macro as zero
    // without a register.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin : g_wdata
            if (WDATA_USED[bit_index]) begin : g_used
                reg wdata_q;
                always @(posedge clk) begin
                    wdata_q <= wdata[bit_index];
                end
                assign wdata_pin[bit_index] = wdata_q;
            end else begin : g_zero
                assign wdata_pin[bit_index] = 1'b0;
            end
        end
    endgenerate

    fakeram7_64x28 u_macro (
        .clk    (clk),
        .ce_in  (ce_q),
        .we_in  (we_q),
        .addr_in(addr_q),
        .wd_in  (wdata_pin),
        .rd_out (rd_out)
    );

endmodule
