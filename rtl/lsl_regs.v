// Register file on clk and its half of the register-port crossing
//
// The request level from the port is synchronized, and while it is high we
// capture the held address and data, serve one access and raise core_ack,
// which falls again when the request does. Reads of OBJECT_DATA and STATS_*
// wait for the resolver or the statistics unit to answer on the readback
// ports. The configuration registers are copied to the cfg_* outputs at
// every frame start.
module lsl_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        core_req,
    input  wire        core_we,
    input  wire [7:0]  core_addr,
    input  wire [10:0] core_wdata,
    output reg         core_ack,
    output reg  [31:0] core_rdata,

    input  wire        frame_start,
    input  wire        label_done,

    output reg         cfg_dim_enable,
    output reg  [7:0]  cfg_edge_threshold,
    output reg  [3:0]  cfg_persist_threshold,
    output reg  [10:0] cfg_min_cells,
    output reg  [7:0]  cfg_age_min,
    output reg  [3:0]  cfg_level_max,
    output reg  [3:0]  cfg_strength,

    input  wire        in_underrun,
    input  wire        in_order,
    input  wire        out_drop,
    input  wire        short_vblank,
    input  wire        size_change,
    input  wire        flatten_late,
    input  wire        queue_overflow,
    input  wire        label_exhaust,
    input  wire        object_exhaust,

    input  wire        map_valid,
    input  wire        remap_valid,
    input  wire        resolver_busy,
    input  wire [10:0] geom_cells,
    input  wire [10:0] geom_rows,
    input  wire [9:0]  labels_used,
    input  wire [6:0]  object_count,

    output wire        rb_obj_req,
    output reg  [5:0]  rb_obj_index,
    input  wire        rb_obj_ack,
    input  wire [27:0] rb_obj_data,
    output wire        rb_stats_req,
    output reg  [8:0]  rb_stats_label,
    input  wire        rb_stats_ack,
    input  wire [63:0] rb_stats_data
);

    // Request synchronizer
    wire request;

    lsl_sync u_request_sync (
        .clk  (clk),
        .clear(rst),
        .d    (core_req),
        .q    (request)
    );

    // Access capture
    reg        busy;
    reg        withdrawn;
    reg        access_we;
    reg [7:0]  access_addr;
    reg [10:0] access_wdata;

    wire start = request & ~busy & ~core_ack;

    always @(posedge clk) begin
        if (start) begin
            access_we    <= core_we;
            access_addr  <= core_addr;
            access_wdata <= core_wdata;
        end
    end

    // Readback waits
    wire object_read = ~access_we & (access_addr == 8'h12);
    wire stats_read  = ~access_we & (access_addr[7:1] == 7'h0A);

    assign rb_obj_req   = busy & object_read;
    assign rb_stats_req = busy & stats_read;

    wire waiting  = (object_read & ~rb_obj_ack) | (stats_read & ~rb_stats_ack);
    wire complete = busy & ~waiting;
    wire write    = busy & access_we;

    // Handshake
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (complete) begin
            busy <= 1'b0;
        end
    end

    // An access whose request fell while it waited on a readback finishes
    // without an acknowledge, because by then the port may have forwarded
    // the next request.
    always @(posedge clk) begin
        if (start) begin
            withdrawn <= 1'b0;
        end else if (!request) begin
            withdrawn <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            core_ack <= 1'b0;
        end else if (complete) begin
            core_ack <= ~withdrawn;
        end else if (!request) begin
            core_ack <= 1'b0;
        end
    end

    // Configuration registers, written values
    reg        dim_enable;
    reg [7:0]  edge_threshold;
    reg [3:0]  persist_threshold;
    reg [10:0] min_cells;
    reg [7:0]  age_min;
    reg [3:0]  level_max;
    reg [3:0]  strength;

    wire config_clk;

    lsl_clock_gate u_config_gate (
        .clk        (clk),
        .enable     (rst | write),
        .test_enable(scan_en),
        .gated_clk  (config_clk)
    );

    // Only reset and write cycles clock these flip-flops, so the address
    // alone selects the register.
    always @(posedge config_clk) begin
        if (rst) begin
            dim_enable        <= 1'b0;
            edge_threshold    <= 8'd32;
            persist_threshold <= 4'd8;
            min_cells         <= 11'd4;
            age_min           <= 8'd3;
            level_max         <= 4'd15;
            strength          <= 4'd8;
            rb_obj_index      <= 6'd0;
            rb_stats_label    <= 9'd0;
        end else begin
            case (access_addr)
                8'h01: dim_enable        <= access_wdata[0];
                8'h02: edge_threshold    <= access_wdata[7:0];
                8'h03: persist_threshold <= access_wdata[3:0];
                8'h04: min_cells         <= access_wdata[10:0];
                8'h05: age_min           <= access_wdata[7:0];
                8'h06: level_max         <= access_wdata[3:0];
                8'h07: strength          <= access_wdata[3:0];
                8'h11: rb_obj_index      <= access_wdata[5:0];
                8'h13: rb_stats_label    <= access_wdata[8:0];
                default: ;
            endcase
        end
    end

    // Frame-start copies and frame count
    reg [31:0] frame_count;

    wire frame_clk;

    lsl_clock_gate u_frame_gate (
        .clk        (clk),
        .enable     (rst | frame_start),
        .test_enable(scan_en),
        .gated_clk  (frame_clk)
    );

    always @(posedge frame_clk) begin
        if (rst) begin
            cfg_dim_enable        <= 1'b0;
            cfg_edge_threshold    <= 8'd32;
            cfg_persist_threshold <= 4'd8;
            cfg_min_cells         <= 11'd4;
            cfg_age_min           <= 8'd3;
            cfg_level_max         <= 4'd15;
            cfg_strength          <= 4'd8;
            frame_count           <= 32'd0;
        end else begin
            cfg_dim_enable        <= dim_enable;
            cfg_edge_threshold    <= edge_threshold;
            cfg_persist_threshold <= persist_threshold;
            cfg_min_cells         <= min_cells;
            cfg_age_min           <= age_min;
            cfg_level_max         <= level_max;
            cfg_strength          <= strength;
            frame_count           <= frame_count + 32'd1;
        end
    end

    // Status, write 1 to clear
    reg  [5:0] status;

    wire [5:0] status_events = {flatten_late, size_change, short_vblank, out_drop, in_order, in_underrun};
    wire       status_write  = write & (access_addr == 8'h08);
    wire [5:0] status_clear  = status_write ? access_wdata[5:0] : 6'd0;

    always @(posedge clk) begin
        if (rst) begin
            status <= 6'd0;
        end else begin
            status <= (status & ~status_clear) | status_events;
        end
    end

    // Event counters
    wire [15:0] queue_overflows;
    wire [15:0] label_exhausts;
    wire [15:0] object_exhausts;

    lsl_reg_counter u_queue_overflows (
        .clk        (clk),
        .rst        (rst),
        .event_pulse(queue_overflow),
        .count      (queue_overflows)
    );

    lsl_reg_counter u_label_exhausts (
        .clk        (clk),
        .rst        (rst),
        .event_pulse(label_exhaust),
        .count      (label_exhausts)
    );

    lsl_reg_counter u_object_exhausts (
        .clk        (clk),
        .rst        (rst),
        .event_pulse(object_exhaust),
        .count      (object_exhausts)
    );

    // Labels of the last labelled frame
    reg [9:0] labels;

    always @(posedge clk) begin
        if (rst) begin
            labels <= 10'd0;
        end else if (label_done) begin
            labels <= labels_used;
        end
    end

    // Read data, 0 for a write
    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        if (!access_we) begin
            case (access_addr)
                8'h00: read_data = 32'h4C534C01;
                8'h01: read_data = {31'd0, dim_enable};
                8'h02: read_data = {24'd0, edge_threshold};
                8'h03: read_data = {28'd0, persist_threshold};
                8'h04: read_data = {21'd0, min_cells};
                8'h05: read_data = {24'd0, age_min};
                8'h06: read_data = {28'd0, level_max};
                8'h07: read_data = {28'd0, strength};
                8'h08: read_data = {26'd0, status};
                8'h09: read_data = {29'd0, resolver_busy, remap_valid, map_valid};
                8'h0A: read_data = {4'd0, geom_rows, 1'b0, 4'd0, geom_cells, 1'b0};
                8'h0B: read_data = frame_count;
                8'h0C: read_data = {22'd0, labels};
                8'h0D: read_data = {16'd0, queue_overflows};
                8'h0E: read_data = {16'd0, label_exhausts};
                8'h0F: read_data = {16'd0, object_exhausts};
                8'h10: read_data = {25'd0, object_count};
                8'h11: read_data = {26'd0, rb_obj_index};
                8'h12: read_data = {4'd0, rb_obj_data};
                8'h13: read_data = {23'd0, rb_stats_label};
                8'h14: read_data = rb_stats_data[31:0];
                8'h15: read_data = rb_stats_data[63:32];
                default: read_data = 32'd0;
            endcase
        end
    end

    // core_rdata has no reset: the port may capture it in the cycle a core
    // reset arrives, so it must not change then.
    always @(posedge clk) begin
        if (complete) begin
            core_rdata <= read_data;
        end
    end

endmodule
