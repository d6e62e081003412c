// Look-ahead levels waiting for the gain unit
module lsl_map_ahead (
    input  wire        clk,
    input  wire        rst,
    input  wire        map_valid,
    input  wire        alloc,
    input  wire [10:0] alloc_row,
    input  wire [10:0] alloc_col,
    input  wire        fill,
    input  wire [3:0]  fill_level,
    output wire        room,
    input  wire        la_ready,
    output wire        la_valid,
    output wire [10:0] la_row,
    output wire [10:0] la_col,
    output wire [3:0]  la_level
);

    reg [10:0] slot_row [0:7];
    reg [10:0] slot_col [0:7];
    reg [3:0]  slot_level [0:7];

    reg [3:0] alloc_ptr;
    reg [3:0] fill_ptr;
    reg [3:0] head_ptr;

    always @(posedge clk) begin
        if (alloc) begin
            slot_row[alloc_ptr[2:0]] <= alloc_row;
            slot_col[alloc_ptr[2:0]] <= alloc_col;
        end
    end

    always @(posedge clk) begin
        if (fill)
            slot_level[fill_ptr[2:0]] <= fill_level;
    end

    wire [2:0] head = head_ptr[2:0];

    assign room = ~((alloc_ptr[3] != head_ptr[3]) & (alloc_ptr[2:0] == head_ptr[2:0]));
    assign la_valid = (fill_ptr != head_ptr);
    assign la_row = slot_row[head] & {11{la_valid}};
    assign la_col = slot_col[head] & {11{la_valid}};
    assign la_level = slot_level[head] & {4{la_valid & map_valid}};

    always @(posedge clk) begin
        if (rst) begin
            alloc_ptr <= 4'd0;
            fill_ptr <= 4'd0;
            head_ptr <= 4'd0;
        end else begin
            if (alloc)
                alloc_ptr <= alloc_ptr + 1'b1;
            if (fill)
                fill_ptr <= fill_ptr + 1'b1;
            if (la_valid & la_ready)
                head_ptr <= head_ptr + 1'b1;
        end
    end

endmodule
