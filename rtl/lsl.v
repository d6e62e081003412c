// Derby-LSL logo segmentation limiter, top level
module lsl #(
    parameter FEATHER_ROWS = 5
) (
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
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    // Chains are stitched in the layout
    assign scan_out = 16'd0;

    // resets
    wire rst_n_core;
    wire rst;
    wire reg_rst_n_sync;
    wire reg_rst;

    lsl_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_sync(rst_n_core)
    );

    lsl_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_sync(reg_rst_n_sync)
    );

    assign rst = ~rst_n_core;
    assign reg_rst = ~reg_rst_n_sync;

    // pixel path and frame timing
    wire        pix_valid;
    wire        pix_fs;
    wire        pix_ls;
    wire [59:0] pix_rgb;
    wire [10:0] pix_col;
    wire [11:0] pix_line;
    wire        frame_start;
    wire        line_end;
    wire [11:0] cur_line;
    wire [10:0] geom_cells;
    wire [10:0] geom_rows;
    wire        geom_known;
    wire        frame_end;
    wire        short_frame;
    wire        size_change;
    wire        frame_same_size;
    wire        cells_done;
    wire        completion_done;

    // completion records
    wire        comp_ready;
    wire [3:0]  comp_count;
    wire        comp_vote_valid;
    wire [5:0]  comp_vote_obj;
    wire        comp_take;
    wire        map_valid;

    // completed cells
    wire        cell_valid;
    wire [10:0] cell_col;
    wire [10:0] cell_row;
    wire        cell_last_col;
    wire        cell_last_row;
    wire [7:0]  cell_luma;
    wire [3:0]  cell_count;
    wire        cell_persistent;
    wire        cell_border;
    wire        cell_vote_valid;
    wire [5:0]  cell_vote_obj;

    // labelled cells
    wire        lab_valid;
    wire [8:0]  lab_label;
    wire        lab_first;
    wire [10:0] lab_col;
    wire [10:0] lab_row;
    wire        lab_last_col;
    wire        lab_last_row;
    wire [7:0]  lab_luma;
    wire [3:0]  lab_count;
    wire        lab_border;
    wire        lab_vote_valid;
    wire [5:0]  lab_vote_obj;
    wire        label_done;
    wire [9:0]  labels_used;
    wire        queue_overflow;
    wire        label_exhaust;
    wire        flatten_late;

    // union-find access of the resolver
    wire        uf_res_ren;
    wire [6:0]  uf_res_raddr;
    wire [63:0] uf_rdata;
    wire        uf_res_wen;
    wire [6:0]  uf_res_waddr;
    wire [63:0] uf_res_wdata;
    wire [63:0] uf_res_wmask;

    // statistics access of the resolver
    wire        stats_idle;
    wire        st_res_ren;
    wire [8:0]  st_res_rlabel;
    wire [63:0] st_res_rdata;
    wire        st_res_wen;
    wire [8:0]  st_res_wlabel;
    wire [63:0] st_res_wdata;

    // resolver state and table reads
    wire        resolver_busy;
    wire        remap_valid;
    wire [63:0] obj_valid_vec;
    wire        short_vblank;
    wire        object_exhaust;
    wire [6:0]  object_count;
    wire        remap_ren;
    wire [6:0]  remap_raddr;
    wire [63:0] remap_rdata;
    wire        obj_ren;
    wire [5:0]  obj_raddr;
    wire [27:0] obj_rdata;

    // look-ahead levels
    wire        la_ready;
    wire        la_valid;
    wire [10:0] la_row;
    wire [10:0] la_col;
    wire [3:0]  la_level;

    // map stream status
    wire        out_drop;
    wire        out_drop_frame;
    wire        in_underrun;
    wire        in_order;

    // configuration and readback
    wire        cfg_dim_enable;
    wire [7:0]  cfg_edge_threshold;
    wire [3:0]  cfg_persist_threshold;
    wire [10:0] cfg_min_cells;
    wire [7:0]  cfg_age_min;
    wire [3:0]  cfg_level_max;
    wire [3:0]  cfg_strength;
    wire        rb_obj_req;
    wire [5:0]  rb_obj_index;
    wire        rb_obj_ack;
    wire [27:0] rb_obj_data;
    wire        rb_stats_req;
    wire [8:0]  rb_stats_label;
    wire        rb_stats_ack;
    wire [63:0] rb_stats_data;

    // register-port crossing
    wire        core_req;
    wire        core_we;
    wire [7:0]  core_addr;
    wire [10:0] core_wdata;
    wire        core_ack;
    wire [31:0] core_rdata;

    lsl_front u_front (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .vi_valid             (vi_valid),
        .vi_fs                (vi_fs),
        .vi_ls                (vi_ls),
        .vi_rgb               (vi_rgb),
        .cfg_edge_threshold   (cfg_edge_threshold),
        .cfg_persist_threshold(cfg_persist_threshold),
        .pix_valid            (pix_valid),
        .pix_fs               (pix_fs),
        .pix_ls               (pix_ls),
        .pix_rgb              (pix_rgb),
        .pix_col              (pix_col),
        .pix_line             (pix_line),
        .frame_start          (frame_start),
        .line_end             (line_end),
        .cur_line             (cur_line),
        .geom_cells           (geom_cells),
        .geom_rows            (geom_rows),
        .geom_known           (geom_known),
        .frame_end            (frame_end),
        .short_frame          (short_frame),
        .size_change          (size_change),
        .frame_same_size      (frame_same_size),
        .comp_ready           (comp_ready),
        .comp_count           (comp_count),
        .comp_vote_valid      (comp_vote_valid),
        .comp_vote_obj        (comp_vote_obj),
        .map_valid            (map_valid),
        .comp_take            (comp_take),
        .cell_valid           (cell_valid),
        .cell_col             (cell_col),
        .cell_row             (cell_row),
        .cell_last_col        (cell_last_col),
        .cell_last_row        (cell_last_row),
        .cell_luma            (cell_luma),
        .cell_count           (cell_count),
        .cell_persistent      (cell_persistent),
        .cell_border          (cell_border),
        .cell_vote_valid      (cell_vote_valid),
        .cell_vote_obj        (cell_vote_obj),
        .completion_done      (cells_done)
    );

    lsl_labeler u_labeler (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .frame_start    (frame_start),
        .frame_abort    (short_frame),
        .cell_valid     (cell_valid),
        .cell_col       (cell_col),
        .cell_row       (cell_row),
        .cell_last_col  (cell_last_col),
        .cell_last_row  (cell_last_row),
        .cell_luma      (cell_luma),
        .cell_count     (cell_count),
        .cell_persistent(cell_persistent),
        .cell_border    (cell_border),
        .cell_vote_valid(cell_vote_valid),
        .cell_vote_obj  (cell_vote_obj),
        .cells_done     (cells_done),
        .lab_valid      (lab_valid),
        .lab_label      (lab_label),
        .lab_first      (lab_first),
        .lab_col        (lab_col),
        .lab_row        (lab_row),
        .lab_last_col   (lab_last_col),
        .lab_last_row   (lab_last_row),
        .lab_luma       (lab_luma),
        .lab_count      (lab_count),
        .lab_border     (lab_border),
        .lab_vote_valid (lab_vote_valid),
        .lab_vote_obj   (lab_vote_obj),
        .label_done     (label_done),
        .completion_done(completion_done),
        .labels_used    (labels_used),
        .queue_overflow (queue_overflow),
        .label_exhaust  (label_exhaust),
        .flatten_late   (flatten_late),
        .uf_res_ren     (uf_res_ren),
        .uf_res_raddr   (uf_res_raddr),
        .uf_rdata       (uf_rdata),
        .uf_res_wen     (uf_res_wen),
        .uf_res_waddr   (uf_res_waddr),
        .uf_res_wdata   (uf_res_wdata),
        .uf_res_wmask   (uf_res_wmask)
    );

    lsl_stats u_stats (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .lab_valid     (lab_valid),
        .lab_label     (lab_label),
        .lab_first     (lab_first),
        .lab_luma      (lab_luma),
        .lab_count     (lab_count),
        .lab_border    (lab_border),
        .lab_vote_valid(lab_vote_valid),
        .lab_vote_obj  (lab_vote_obj),
        .stats_idle    (stats_idle),
        .st_res_ren    (st_res_ren),
        .st_res_rlabel (st_res_rlabel),
        .st_res_rdata  (st_res_rdata),
        .st_res_wen    (st_res_wen),
        .st_res_wlabel (st_res_wlabel),
        .st_res_wdata  (st_res_wdata),
        .rb_stats_req  (rb_stats_req),
        .rb_stats_label(rb_stats_label),
        .rb_stats_ack  (rb_stats_ack),
        .rb_stats_data (rb_stats_data)
    );

    lsl_resolver u_resolver (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .frame_start   (frame_start),
        .frame_abort   (short_frame),
        .frame_end     (frame_end),
        .label_done    (label_done),
        .labels_used   (labels_used),
        .stats_idle    (stats_idle),
        .cfg_min_cells (cfg_min_cells),
        .cfg_age_min   (cfg_age_min),
        .cfg_level_max (cfg_level_max),
        .uf_res_ren    (uf_res_ren),
        .uf_res_raddr  (uf_res_raddr),
        .uf_rdata      (uf_rdata),
        .uf_res_wen    (uf_res_wen),
        .uf_res_waddr  (uf_res_waddr),
        .uf_res_wdata  (uf_res_wdata),
        .uf_res_wmask  (uf_res_wmask),
        .st_res_ren    (st_res_ren),
        .st_res_rlabel (st_res_rlabel),
        .st_res_rdata  (st_res_rdata),
        .st_res_wen    (st_res_wen),
        .st_res_wlabel (st_res_wlabel),
        .st_res_wdata  (st_res_wdata),
        .resolver_busy (resolver_busy),
        .remap_valid   (remap_valid),
        .obj_valid_vec (obj_valid_vec),
        .short_vblank  (short_vblank),
        .object_exhaust(object_exhaust),
        .object_count  (object_count),
        .remap_ren     (remap_ren),
        .remap_raddr   (remap_raddr),
        .remap_rdata   (remap_rdata),
        .obj_ren       (obj_ren),
        .obj_raddr     (obj_raddr),
        .obj_rdata     (obj_rdata),
        .rb_obj_req    (rb_obj_req),
        .rb_obj_index  (rb_obj_index),
        .rb_obj_ack    (rb_obj_ack),
        .rb_obj_data   (rb_obj_data)
    );

    lsl_gain #(
        .FEATHER_ROWS(FEATHER_ROWS)
    ) u_gain (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .pix_valid     (pix_valid),
        .pix_fs        (pix_fs),
        .pix_ls        (pix_ls),
        .pix_rgb       (pix_rgb),
        .pix_col       (pix_col),
        .pix_line      (pix_line),
        .frame_start   (frame_start),
        .frame_same_size(frame_same_size),
        .line_end      (line_end),
        .cur_line      (cur_line),
        .geom_cells    (geom_cells),
        .geom_rows     (geom_rows),
        .geom_known    (geom_known),
        .cfg_dim_enable(cfg_dim_enable),
        .cfg_strength  (cfg_strength),
        .la_valid      (la_valid),
        .la_row        (la_row),
        .la_col        (la_col),
        .la_level      (la_level),
        .la_ready      (la_ready),
        .vo_valid      (vo_valid),
        .vo_fs         (vo_fs),
        .vo_ls         (vo_ls),
        .vo_rgb        (vo_rgb)
    );

    lsl_map_in u_map_in (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tdest   (s_axis_tdest),
        .frame_start    (frame_start),
        .line_end       (line_end),
        .cur_line       (cur_line),
        .frame_end      (frame_end),
        .short_frame    (short_frame),
        .geom_cells     (geom_cells),
        .geom_rows      (geom_rows),
        .geom_known     (geom_known),
        .size_change    (size_change),
        .frame_same_size(frame_same_size),
        .completion_done(completion_done),
        .resolver_busy  (resolver_busy),
        .remap_valid    (remap_valid),
        .obj_valid_vec  (obj_valid_vec),
        .remap_ren      (remap_ren),
        .remap_raddr    (remap_raddr),
        .remap_rdata    (remap_rdata),
        .obj_ren        (obj_ren),
        .obj_raddr      (obj_raddr),
        .obj_rdata      (obj_rdata),
        .la_ready       (la_ready),
        .la_valid       (la_valid),
        .la_row         (la_row),
        .la_col         (la_col),
        .la_level       (la_level),
        .comp_ready     (comp_ready),
        .comp_count     (comp_count),
        .comp_vote_valid(comp_vote_valid),
        .comp_vote_obj  (comp_vote_obj),
        .comp_take      (comp_take),
        .out_drop_frame (out_drop_frame),
        .map_valid      (map_valid),
        .in_underrun    (in_underrun),
        .in_order       (in_order)
    );

    lsl_map_out u_map_out (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .lab_last_row  (lab_last_row),
        .lab_valid     (lab_valid),
        .lab_label     (lab_label),
        .lab_count     (lab_count),
        .lab_last_col  (lab_last_col),
        .lab_row       (lab_row),
        .lab_col       (lab_col),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .out_drop      (out_drop),
        .out_drop_frame(out_drop_frame)
    );

    lsl_regs u_regs (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .core_req             (core_req),
        .core_we              (core_we),
        .core_addr            (core_addr),
        .core_wdata           (core_wdata),
        .core_ack             (core_ack),
        .core_rdata           (core_rdata),
        .frame_start          (frame_start),
        .label_done           (label_done),
        .cfg_dim_enable       (cfg_dim_enable),
        .cfg_edge_threshold   (cfg_edge_threshold),
        .cfg_persist_threshold(cfg_persist_threshold),
        .cfg_min_cells        (cfg_min_cells),
        .cfg_age_min          (cfg_age_min),
        .cfg_level_max        (cfg_level_max),
        .cfg_strength         (cfg_strength),
        .in_underrun          (in_underrun),
        .in_order             (in_order),
        .out_drop             (out_drop),
        .short_vblank         (short_vblank),
        .size_change          (size_change),
        .flatten_late         (flatten_late),
        .queue_overflow       (queue_overflow),
        .label_exhaust        (label_exhaust),
        .object_exhaust       (object_exhaust),
        .map_valid            (map_valid),
        .remap_valid          (remap_valid),
        .resolver_busy        (resolver_busy),
        .geom_cells           (geom_cells),
        .geom_rows            (geom_rows),
        .labels_used          (labels_used),
        .object_count         (object_count),
        .rb_obj_req           (rb_obj_req),
        .rb_obj_index         (rb_obj_index),
        .rb_obj_ack           (rb_obj_ack),
        .rb_obj_data          (rb_obj_data),
        .rb_stats_req         (rb_stats_req),
        .rb_stats_label       (rb_stats_label),
        .rb_stats_ack         (rb_stats_ack),
        .rb_stats_data        (rb_stats_data)
    );

    lsl_reg_port u_reg_port (
        .reg_clk         (reg_clk),
        .reg_rst         (reg_rst),
        .test_mode       (test_mode),
        .core_rst_n_async(rst_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .core_req        (core_req),
        .core_we         (core_we),
        .core_addr       (core_addr),
        .core_wdata      (core_wdata),
        .core_ack        (core_ack),
        .core_rdata      (core_rdata)
    );

endmodule
