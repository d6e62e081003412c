// Union-find flatten after the last cell of a row
//
// We first flatten the table in one pass over labels 1 to N-1 in increasing
// order (parent = parent(parent), one label every three cycles). Only then
// are the queued pairs taken: their labels are replaced by roots read from
// the flat table, the pairs are joined in the merge queue, and a second pass
// rewrites every entry whose root lost a union (one label per cycle).
module lsl_flatten (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        start,
    input  wire        abort,
    input  wire [8:0]  last_label,
    input  wire [4:0]  queue_count,
    output wire        busy,
    output wire        done,
    output wire        table_ren,
    output wire [6:0]  table_raddr,
    input  wire [63:0] table_rdata,
    output wire        table_wen,
    output wire [8:0]  table_wlabel,
    output wire [8:0]  table_wvalue,
    output wire [4:0]  key_index,
    input  wire [8:0]  key_label,
    output wire        key_write,
    output wire [4:0]  key_write_index,
    output wire [8:0]  key_root,
    output wire        union_step,
    output wire [3:0]  union_pair,
    input  wire        union_differs,
    output wire [8:0]  find_label,
    input  wire        find_hit,
    input  wire [8:0]  find_root
);

    localparam IDLE = 3'd0;
    localparam PASS = 3'd1;
    localparam KEYS = 3'd2;
    localparam UNION = 3'd3;
    localparam REMAP = 3'd4;
    localparam DONE = 3'd5;

    reg  [2:0] state;
    reg  [9:0] index;
    reg  [1:0] phase;
    reg        changed;
    reg  [8:0] read1;
    reg  [8:0] read2;
    wire       flatten_clk;

    lsl_clock_gate u_flatten_gate (
        .clk        (clk),
        .enable     (rst | start | busy),
        .test_enable(scan_en),
        .gated_clk  (flatten_clk)
    );

    // Raw read data belong to the request two cycles back.
    wire [8:0] read_value = table_rdata[{read2[1:0], 4'd0} +: 9];

    wire       in_pass = (state == PASS);
    wire       in_keys = (state == KEYS);
    wire       in_union = (state == UNION);
    wire       in_remap = (state == REMAP);
    wire [9:0] last = {1'b0, last_label};
    wire [5:0] key_total = {queue_count, 1'b0};
    wire       label_left = (index <= last);
    wire       queue_empty = (queue_count == 5'd0);

    assign busy = (state != IDLE);
    assign done = (state == DONE);

    // flatten pass: read l, read parent(l), write l
    wire       pass_read_label = in_pass & (phase == 2'd0) & label_left;
    wire       pass_write = in_pass & (phase == 2'd1) & (index >= 10'd2);
    wire       pass_read_parent = in_pass & (phase == 2'd2);
    wire       pass_end = in_pass & (phase == 2'd1) & ~label_left;

    // keys: read the root of every queued label
    wire       keys_read = in_keys & (index[5:0] < key_total);
    wire       keys_end = in_keys & (index[5:0] == key_total + 6'd1);

    // union: one pair per cycle
    wire       union_end = in_union & (index[3:0] == queue_count[3:0] - 4'd1);

    // remap: rewrite entries whose root was joined
    wire       remap_read = in_remap & label_left;
    wire       remap_end = in_remap & (index == last + 10'd2);

    assign table_ren = pass_read_label | pass_read_parent | keys_read | remap_read;
    wire [8:0] read_label = in_keys ? key_label : (pass_read_parent ? read_value : index[8:0]);

    assign table_raddr = read_label[8:2];
    assign table_wen = pass_write | (in_remap & (index >= 10'd3) & find_hit);
    assign table_wlabel = in_remap ? read2 : (index[8:0] - 9'd1);
    assign table_wvalue = in_remap ? find_root : read_value;

    assign key_index = index[4:0];
    assign key_write = in_keys & (index[5:0] >= 6'd2);
    assign key_write_index = index[4:0] - 5'd2;
    assign key_root = read_value;

    assign union_step = in_union;
    assign union_pair = index[3:0];

    assign find_label = read_value;

    // sequence
    always @(posedge flatten_clk) begin
        if (rst | abort) begin
            state <= IDLE;
        end else if (start) begin
            state <= PASS;
        end else begin
            case (state)
                PASS: begin
                    if (pass_end) begin
                        state <= queue_empty ? DONE : KEYS;
                    end
                end
                KEYS: begin
                    if (keys_end) begin
                        state <= UNION;
                    end
                end
                UNION: begin
                    if (union_end) begin
                        state <= (changed | union_differs) ? REMAP : DONE;
                    end
                end
                REMAP: begin
                    if (remap_end) begin
                        state <= DONE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge flatten_clk) begin
        if (start) begin
            index <= 10'd1;
        end else if (pass_end | keys_end | union_end) begin
            index <= union_end ? 10'd1 : 10'd0;
        end else if (in_pass) begin
            index <= index + {9'd0, phase == 2'd2};
        end else begin
            index <= index + 10'd1;
        end
    end

    always @(posedge flatten_clk) begin
        if (start | pass_end) begin
            phase <= 2'd0;
        end else begin
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        end
    end

    always @(posedge flatten_clk) begin
        if (start) begin
            changed <= 1'b0;
        end else if (in_union) begin
            changed <= changed | union_differs;
        end
    end

    always @(posedge flatten_clk) begin
        read1 <= read_label;
        read2 <= read1;
    end

endmodule
