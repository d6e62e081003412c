// 128x64 register file with one read and one write port
//
// READ_REG = 0 leaves the read data unregistered, for read-modify-write
// loops that use it in the cycle of the read. WRITE_REG = 0 sends the write
// port straight to the macro, so a write lands one edge after the read.
// WDATA_USED and WMASK_USED name the bits that the user drives; the others
// are constant and get no register.
module lsl_rf_128x64 #(
    parameter READ_REG  = 1,
    parameter WRITE_REG = 1,
    parameter [63:0] WDATA_USED = {64{1'b1}},
    parameter [63:0] WMASK_USED = {64{1'b1}}
) (
    input  wire        clk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

    reg        ren_q;
    reg [6:0]  raddr_q;
    wire [63:0] rdata_out;
    wire        wen_pin;
    wire [6:0]  waddr_pin;
    wire [63:0] wdata_pin;
    wire [63:0] wmask_pin;

    // read address
    always @(posedge clk) begin
        ren_q <= ren;
        raddr_q <= raddr;
    end

    // read data
    generate
        if (READ_REG != 0) begin : g_read_reg
            reg [63:0] rdata_q;
            always @(posedge clk) begin
                rdata_q <= rdata_out;
            end
            assign rdata = rdata_q;
        end else begin : g_read_raw
            assign rdata = rdata_out;
        end
    endgenerate

    // write port
    generate
        if (WRITE_REG != 0) begin : g_write_reg
            reg        wen_q;
            reg [6:0]  waddr_q;
            genvar bit_index;
            always @(posedge clk) begin
                wen_q <= wen;
                waddr_q <= waddr;
            end

            // Data and mask bits that the user holds constant reach the
            // macro without a register: unused data as 0, unused mask as 1.
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_bit
                if (WDATA_USED[bit_index]) begin : g_data
                    reg wdata_q;
                    always @(posedge clk) begin
                        wdata_q <= wdata[bit_index];
                    end
                    assign wdata_pin[bit_index] = wdata_q;
                end else begin : g_data_zero
                    assign wdata_pin[bit_index] = 1'b0;
                end
                if (WMASK_USED[bit_index]) begin : g_mask
                    reg wmask_q;
                    always @(posedge clk) begin
                        wmask_q <= wmask[bit_index];
                    end
                    assign wmask_pin[bit_index] = wmask_q;
                end else begin : g_mask_one
                    assign wmask_pin[bit_index] = 1'b1;
                end
            end
            assign wen_pin = wen_q;
            assign waddr_pin = waddr_q;
        end else begin : g_write_raw
            assign wen_pin = wen;
            assign waddr_pin = waddr;
            assign wdata_pin = wdata;
            assign wmask_pin = wmask;
        end
    endgenerate

    fakeregfile_128x64 u_macro (
        .rclk     (clk),
        .ren_in   (ren_q),
        .raddr_in (raddr_q),
        .rdata_out(rdata_out),
        .wclk     (clk),
        .wen_in   (wen_pin),
        .waddr_in (waddr_pin),
        .wdata_in (wdata_pin),
        .wmask_in (wmask_pin)
    );

endmodule
