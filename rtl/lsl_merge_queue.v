// Merge queue of label pairs, and their union during the flatten
//
// The row appends pairs that it could not link. The flatten replaces every
// queued label by its root (key), joins the pairs on a copy of the keys
// (rep) so that each key ends with the smallest root of its group, and then
// looks up the table entries against the keys.
module lsl_merge_queue (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       clear,
    input  wire       push,
    input  wire [8:0] push_left,
    input  wire [8:0] push_upper,
    output wire       full,
    output reg  [4:0] count,
    input  wire [4:0] key_index,
    output wire [8:0] key_label,
    input  wire       key_write,
    input  wire [4:0] key_write_index,
    input  wire [8:0] key_root,
    input  wire       union_step,
    input  wire [3:0] union_pair,
    output wire       union_differs,
    input  wire [8:0] find_label,
    output reg        find_hit,
    output reg  [8:0] find_root
);

    reg  [8:0] key [0:31];
    reg  [8:0] rep [0:31];
    wire       queue_clk;
    wire       store = push & ~full;
    integer    i;
    integer    j;

    lsl_clock_gate u_queue_gate (
        .clk        (clk),
        .enable     (rst | clear | store | key_write | union_step),
        .test_enable(scan_en),
        .gated_clk  (queue_clk)
    );

    assign full = count[4];
    assign key_label = key[key_index];

    // union of one pair
    wire [8:0] left_rep = rep[{union_pair, 1'b0}];
    wire [8:0] upper_rep = rep[{union_pair, 1'b1}];
    wire       left_lower = (left_rep < upper_rep);
    wire [8:0] low_rep = left_lower ? left_rep : upper_rep;
    wire [8:0] high_rep = left_lower ? upper_rep : left_rep;

    assign union_differs = (left_rep != upper_rep);

    always @(posedge queue_clk) begin
        if (rst | clear) begin
            count <= 5'd0;
        end else if (store) begin
            count <= count + 5'd1;
        end
    end

    always @(posedge queue_clk) begin
        if (store) begin
            key[{count[3:0], 1'b0}] <= push_left;
            key[{count[3:0], 1'b1}] <= push_upper;
        end
        if (key_write) begin
            key[key_write_index] <= key_root;
        end
    end

    always @(posedge queue_clk) begin
        if (key_write) begin
            rep[key_write_index] <= key_root;
        end
        if (union_step & union_differs) begin
            for (i = 0; i < 32; i = i + 1) begin
                if (rep[i] == high_rep) begin
                    rep[i] <= low_rep;
                end
            end
        end
    end

    // lookup of a table entry among the keys
    always @(*) begin
        find_hit = 1'b0;
        find_root = 9'd0;
        for (j = 0; j < 32; j = j + 1) begin
            if ((j / 2 < count) && (key[j] == find_label)) begin
                find_hit = 1'b1;
                find_root = find_root | rep[j];
            end
        end
    end

endmodule
