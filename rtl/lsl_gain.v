// Gain unit: look-ahead levels into the gain rows, feather and pixel scaling
//
// Look-ahead levels are packed sixteen to a word into the level slots of the
// four gain row memories. The feather reads the window rows around each
// pixel row and gives the level of every beat three cycles after the beat
// arrives, and the beat is scaled by 256 - level * strength. The pixel path
// has five register stages here, the last of them driving the pins.
module lsl_gain #(
    parameter FEATHER_ROWS = 5
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        pix_valid,
    input  wire        pix_fs,
    input  wire        pix_ls,
    input  wire [59:0] pix_rgb,
    input  wire [10:0] pix_col,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] pix_line,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        frame_start,
    input  wire        frame_same_size,
    input  wire        line_end,
    input  wire [11:0] cur_line,
    input  wire [10:0] geom_cells,
    input  wire [10:0] geom_rows,
    input  wire        geom_known,
    input  wire        cfg_dim_enable,
    input  wire [3:0]  cfg_strength,
    input  wire        la_valid,
    input  wire [10:0] la_row,
    input  wire [10:0] la_col,
    input  wire [3:0]  la_level,
    output wire        la_ready,
    output reg         vo_valid,
    output reg         vo_fs,
    output reg         vo_ls,
    output reg  [59:0] vo_rgb
);

    // Seven rows would need six gain row memories. Elaboration stops here
    // for any height but 3 and 5, because the module named below does not
    // exist.
    generate
        if (FEATHER_ROWS != 3 && FEATHER_ROWS != 5) begin : g_rows_check
            lsl_gain_feather_rows_must_be_3_or_5 u_rows_check ();
        end
    endgenerate

    reg  [3:0]   valid_pipe;
    reg  [3:0]   fs_pipe;
    reg  [3:0]   ls_pipe;
    reg  [59:0]  rgb2;
    reg  [59:0]  rgb3;
    reg  [59:0]  rgb4;
    reg  [59:0]  rgb5;
    reg  [8:0]   factor;
    wire [3:0]   level;
    wire [3:0]   dim_level;
    wire [7:0]   attenuation;
    wire [59:0]  scaled;
    wire         write_grant;
    wire         write_pending;
    wire [2:0]   write_slot;
    wire [6:0]   write_word;
    wire [63:0]  write_data;
    wire         between;
    wire [87:0]  slot_tags;
    wire [7:0]   slot_complete;
    wire [3:0]   rd_req;
    wire [31:0]  rd_addr;
    wire [255:0] rd_data;
    wire [3:0]   mem_req;
    wire [3:0]   mem_write;
    wire [31:0]  mem_addr;

    // look-ahead levels
    lsl_gain_fill u_fill (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .frame_start  (frame_start),
        .line_end     (line_end),
        .cur_line     (cur_line),
        .geom_cells   (geom_cells),
        .geom_rows    (geom_rows),
        .geom_known   (geom_known),
        .pix_valid    (pix_valid),
        .pix_col      (pix_col),
        .la_valid     (la_valid),
        .la_row       (la_row),
        .la_col       (la_col),
        .la_level     (la_level),
        .la_ready     (la_ready),
        .write_grant  (write_grant),
        .write_pending(write_pending),
        .write_slot   (write_slot),
        .write_word   (write_word),
        .write_data   (write_data),
        .between      (between),
        .slot_tags    (slot_tags),
        .slot_complete(slot_complete)
    );

    // feather
    lsl_feather #(
        .FEATHER_ROWS(FEATHER_ROWS)
    ) u_feather (
        .clk          (clk),
        .rst          (rst),
        .pix_valid    (pix_valid),
        .pix_ls       (pix_ls),
        .pix_col      (pix_col),
        .frame_start  (frame_start),
        .frame_same_size(frame_same_size),
        .cur_line     (cur_line),
        .geom_cells   (geom_cells),
        .geom_rows    (geom_rows),
        .geom_known   (geom_known),
        .between      (between),
        .slot_tags    (slot_tags),
        .slot_complete(slot_complete),
        .rd_req       (rd_req),
        .rd_addr      (rd_addr),
        .rd_data      (rd_data),
        .level        (level)
    );

    // memory ports, reads before the buffered write
    assign write_grant = write_pending & ~rd_req[write_slot[2:1]];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_port
            assign mem_req[g] = rd_req[g] | (write_pending & (write_slot[2:1] == g));
            assign mem_write[g] = ~rd_req[g];
            assign mem_addr[8*g +: 8] = rd_req[g] ? rd_addr[8*g +: 8] : {write_slot[0], write_word};
        end
    endgenerate

    lsl_sram_256x64 u_gain_row0 (
        .clk  (clk),
        .req  (mem_req[0]),
        .write(mem_write[0]),
        .addr (mem_addr[7:0]),
        .wdata(write_data),
        .rdata(rd_data[63:0])
    );

    lsl_sram_256x64 u_gain_row1 (
        .clk  (clk),
        .req  (mem_req[1]),
        .write(mem_write[1]),
        .addr (mem_addr[15:8]),
        .wdata(write_data),
        .rdata(rd_data[127:64])
    );

    lsl_sram_256x64 u_gain_row2 (
        .clk  (clk),
        .req  (mem_req[2]),
        .write(mem_write[2]),
        .addr (mem_addr[23:16]),
        .wdata(write_data),
        .rdata(rd_data[191:128])
    );

    lsl_sram_256x64 u_gain_row3 (
        .clk  (clk),
        .req  (mem_req[3]),
        .write(mem_write[3]),
        .addr (mem_addr[31:24]),
        .wdata(write_data),
        .rdata(rd_data[255:192])
    );

    // pixel path
    always @(posedge clk) begin
        if (rst) begin
            valid_pipe <= 4'd0;
            fs_pipe <= 4'd0;
            ls_pipe <= 4'd0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], pix_valid};
            fs_pipe <= {fs_pipe[2:0], pix_fs & pix_valid};
            ls_pipe <= {ls_pipe[2:0], pix_ls & pix_valid};
        end
    end

    always @(posedge clk) begin
        rgb2 <= pix_rgb;
        rgb3 <= rgb2;
        rgb4 <= rgb3;
        rgb5 <= rgb4;
    end

    // gain factor
    assign dim_level = cfg_dim_enable ? level : 4'd0;
    assign attenuation = dim_level * cfg_strength;

    always @(posedge clk) begin
        factor <= 9'd256 - {1'b0, attenuation};
    end

    lsl_scale u_scale0 (
        .pixel (rgb5[29:0]),
        .factor(factor),
        .scaled(scaled[29:0])
    );

    lsl_scale u_scale1 (
        .pixel (rgb5[59:30]),
        .factor(factor),
        .scaled(scaled[59:30])
    );

    // output registers
    always @(posedge clk) begin
        if (rst) begin
            vo_valid <= 1'b0;
            vo_fs <= 1'b0;
            vo_ls <= 1'b0;
            vo_rgb <= 60'd0;
        end else begin
            vo_valid <= valid_pipe[3];
            vo_fs <= fs_pipe[3];
            vo_ls <= ls_pipe[3];
            vo_rgb <= valid_pipe[3] ? scaled : 60'd0;
        end
    end

endmodule
