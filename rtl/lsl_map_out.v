// Map writer: this frame's cell records packed four to a beat onto m_axis
//
// Records are packed by column into a beat register and pushed into a
// three-beat FIFO in the cycle after the beat fills. The FIFO feeds the
// m_axis register, so the stream holds four beats in all. A beat that finds
// the FIFO full is dropped and marks the frame's map as damaged.
module lsl_map_out (
    input  wire        clk,
    input  wire        rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    input  wire        lab_last_row,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire        lab_valid,
    input  wire [8:0]  lab_label,
    input  wire [3:0]  lab_count,
    input  wire        lab_last_col,
    input  wire [10:0] lab_row,
    input  wire [10:0] lab_col,

    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output reg  [63:0] m_axis_tdata,
    output reg         m_axis_tlast,
    output reg         m_axis_tuser,

    output reg         out_drop,
    output reg         out_drop_frame
);

    // beat packing
    reg [63:0] pack_data;
    reg        pack_user;
    reg        pack_last;
    reg        pack_full;

    wire [15:0] record = {3'd0, lab_label, lab_count};
    wire [1:0]  lane = lab_col[1:0];
    wire        frame_first = lab_valid & (lab_row == 11'd0) & (lab_col == 11'd0);

    always @(posedge clk) begin
        if (lab_valid) begin
            case (lane)
                2'd0: pack_data[15:0] <= record;
                2'd1: pack_data[31:16] <= record;
                2'd2: pack_data[47:32] <= record;
                default: pack_data[63:48] <= record;
            endcase
        end
        if (lab_valid)
            pack_last <= lab_last_col;
    end

    always @(posedge clk) begin
        if (rst) begin
            pack_user <= 1'b0;
            pack_full <= 1'b0;
        end else begin
            if (lab_valid & (lane == 2'd0))
                pack_user <= frame_first;
            pack_full <= lab_valid & ((lane == 2'd3) | lab_last_col);
        end
    end

    // output FIFO
    wire        fifo_room;
    wire        fifo_valid;
    wire        fifo_pop;
    wire [65:0] fifo_beat;

    lsl_fifo #(
        .WIDTH     (66),
        .DEPTH     (3),
        .ADDR_WIDTH(2)
    ) u_fifo (
        .clk      (clk),
        .rst      (rst),
        .push     (pack_full),
        .push_data({pack_user, pack_last, pack_data}),
        .pop      (fifo_pop),
        .pop_data (fifo_beat),
        .not_full (fifo_room),
        .not_empty(fifo_valid)
    );

    // m_axis register
    reg  out_valid;
    wire out_free = ~out_valid | m_axis_tready;

    assign fifo_pop = fifo_valid & out_free;

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else if (out_free)
            out_valid <= fifo_valid;
    end

    always @(posedge clk) begin
        if (fifo_pop)
            m_axis_tdata <= fifo_beat[63:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (fifo_pop) begin
            m_axis_tuser <= fifo_beat[65];
            m_axis_tlast <= fifo_beat[64];
        end
    end

    // As on the input, tvalid is held low from the first reset edge on.
    assign m_axis_tvalid = out_valid & ~rst;

    // drops
    wire drop = pack_full & ~fifo_room;

    always @(posedge clk) begin
        if (rst) begin
            out_drop <= 1'b0;
            out_drop_frame <= 1'b0;
        end else begin
            out_drop <= drop;
            if (drop)
                out_drop_frame <= 1'b1;
            else if (frame_first)
                out_drop_frame <= 1'b0;
        end
    end

endmodule
