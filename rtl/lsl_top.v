// Derby-LSL trial top: the block hardened under a register shell
//
// Every video, stream and register-port signal is registered once between
// the top's pins and u_lsl, in its interface's clock. The two map streams
// pass through register slices, and the four handshake outputs are gated
// with their domain's synchronized reset, so that they fall with the reset
// pin and not at the next clock edge.
module lsl_top (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        vi_valid,
    input  wire        vi_fs,
    input  wire        vi_ls,
    input  wire [59:0] vi_rgb,
    output wire        vo_valid,
    output wire        vo_fs,
    output wire        vo_ls,
    output wire [59:0] vo_rgb,

    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tdest,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tlast,
    output wire        m_axis_tuser,

    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [17:0] scan_in,
    output wire [17:0] scan_out
);

    // shell resets
    wire core_rst_n;
    wire port_rst_n;

    lsl_top_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_sync(core_rst_n)
    );

    lsl_top_reset_sync u_port_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_sync(port_rst_n)
    );

    // video in
    reg        vi_valid_q;
    reg        vi_fs_q;
    reg        vi_ls_q;
    reg [59:0] vi_rgb_q;

    always @(posedge clk) begin
        vi_valid_q <= vi_valid;
        vi_fs_q <= vi_fs;
        vi_ls_q <= vi_ls;
        vi_rgb_q <= vi_rgb;
    end

    // video out
    wire        block_vo_valid;
    wire        block_vo_fs;
    wire        block_vo_ls;
    wire [59:0] block_vo_rgb;
    reg         vo_valid_q;
    reg         vo_fs_q;
    reg         vo_ls_q;
    reg  [59:0] vo_rgb_q;

    always @(posedge clk) begin
        vo_valid_q <= block_vo_valid;
        vo_fs_q <= block_vo_fs;
        vo_ls_q <= block_vo_ls;
        vo_rgb_q <= block_vo_rgb;
    end

    assign vo_valid = vo_valid_q & core_rst_n;
    assign vo_fs = vo_fs_q;
    assign vo_ls = vo_ls_q;
    assign vo_rgb = vo_rgb_q;

    // map stream in
    wire        in_slice_ready;
    wire        block_s_tvalid;
    wire        block_s_tready;
    wire [63:0] block_s_tdata;
    wire        block_s_tlast;
    wire        block_s_tuser;
    wire        block_s_tdest;

    lsl_top_slice #(
        .WIDTH  (67),
        .CONTROL(3)
    ) u_in_slice (
        .clk      (clk),
        .rst      (~core_rst_n),
        .in_valid (s_axis_tvalid),
        .in_ready (in_slice_ready),
        .in_data  ({s_axis_tdest, s_axis_tuser, s_axis_tlast, s_axis_tdata}),
        .out_valid(block_s_tvalid),
        .out_ready(block_s_tready),
        .out_data ({block_s_tdest, block_s_tuser, block_s_tlast, block_s_tdata})
    );

    assign s_axis_tready = in_slice_ready & core_rst_n;

    // The input slice offers the block no beat in the cycle after any clk
    // edge that sees the core reset, so no beat is kept across it
    // (specification, Resets). No pin of the top shows such a beat, since
    // the block drops it, so every bench run checks it here. Synthesis
    // passes over the assertion.
    slice_empty_after_reset: assert property (@(posedge clk) !core_rst_n |=> !block_s_tvalid);

    // map stream out
    wire        out_slice_valid;
    wire        block_m_tvalid;
    wire        block_m_tready;
    wire [63:0] block_m_tdata;
    wire        block_m_tlast;
    wire        block_m_tuser;

    lsl_top_slice #(
        .WIDTH  (66),
        .CONTROL(2)
    ) u_out_slice (
        .clk      (clk),
        .rst      (~core_rst_n),
        .in_valid (block_m_tvalid),
        .in_ready (block_m_tready),
        .in_data  ({block_m_tuser, block_m_tlast, block_m_tdata}),
        .out_valid(out_slice_valid),
        .out_ready(m_axis_tready),
        .out_data ({m_axis_tuser, m_axis_tlast, m_axis_tdata})
    );

    assign m_axis_tvalid = out_slice_valid & core_rst_n;

    // register port
    reg         reg_req_q;
    reg         reg_we_q;
    reg  [7:0]  reg_addr_q;
    reg  [31:0] reg_wdata_q;
    wire        block_reg_ack;
    wire [31:0] block_reg_rdata;
    reg         reg_ack_q;
    reg  [31:0] reg_rdata_q;

    always @(posedge reg_clk) begin
        reg_req_q <= reg_req;
        reg_we_q <= reg_we;
        reg_addr_q <= reg_addr;
        reg_wdata_q <= reg_wdata;
        reg_ack_q <= block_reg_ack;
        reg_rdata_q <= block_reg_rdata;
    end

    assign reg_ack = reg_ack_q & port_rst_n;
    assign reg_rdata = reg_rdata_q;

    // Shell chains are stitched in the layout
    assign scan_out[17:16] = 2'd0;

    lsl u_lsl (
        .clk          (clk),
        .rst_n        (rst_n),
        .vi_valid     (vi_valid_q),
        .vi_fs        (vi_fs_q),
        .vi_ls        (vi_ls_q),
        .vi_rgb       (vi_rgb_q),
        .vo_valid     (block_vo_valid),
        .vo_fs        (block_vo_fs),
        .vo_ls        (block_vo_ls),
        .vo_rgb       (block_vo_rgb),
        .s_axis_tvalid(block_s_tvalid),
        .s_axis_tready(block_s_tready),
        .s_axis_tdata (block_s_tdata),
        .s_axis_tlast (block_s_tlast),
        .s_axis_tuser (block_s_tuser),
        .s_axis_tdest (block_s_tdest),
        .m_axis_tvalid(block_m_tvalid),
        .m_axis_tready(block_m_tready),
        .m_axis_tdata (block_m_tdata),
        .m_axis_tlast (block_m_tlast),
        .m_axis_tuser (block_m_tuser),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req_q),
        .reg_we       (reg_we_q),
        .reg_addr     (reg_addr_q),
        .reg_wdata    (reg_wdata_q),
        .reg_ack      (block_reg_ack),
        .reg_rdata    (block_reg_rdata),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[15:0]),
        .scan_out     (scan_out[15:0])
    );

endmodule
