// Completion records looked up ahead and handed out one per completing cell
//
// A slot is taken when a record goes to the remap lookup and filled when
// the vote returns, so records leave in stream order. Each record carries
// its stream row and a frame parity, and the head is only shown for the row
// that the cells are completing. Older records are dropped, and so is the
// rest of a row once a cell has found no record (underrun).
module lsl_map_comp (
    input  wire        clk,
    input  wire        rst,
    input  wire        frame_start,
    input  wire        geom_known,
    input  wire [10:0] geom_cells,
    input  wire        map_valid,
    input  wire        alloc,
    input  wire [3:0]  alloc_count,
    input  wire [10:0] alloc_row,
    input  wire        alloc_parity,
    input  wire        fill,
    input  wire        fill_vote_valid,
    input  wire [5:0]  fill_vote_obj,
    input  wire        comp_take,
    output wire        room,
    output reg         frame_parity,
    output wire        comp_ready,
    output wire [3:0]  comp_count,
    output wire        comp_vote_valid,
    output wire [5:0]  comp_vote_obj,
    output wire        miss,
    output wire        underrun
);

    reg [3:0]  slot_count [0:7];
    reg [10:0] slot_row [0:7];
    reg        slot_parity [0:7];
    reg        slot_vote_valid [0:7];
    reg [5:0]  slot_vote_obj [0:7];

    reg [3:0]  alloc_ptr;
    reg [3:0]  fill_ptr;
    reg [3:0]  head_ptr;
    reg [10:0] cell_row;
    reg [10:0] cell_col;
    reg        missing;

    // slot writes
    always @(posedge clk) begin
        if (alloc) begin
            slot_count[alloc_ptr[2:0]] <= alloc_count;
            slot_row[alloc_ptr[2:0]] <= alloc_row;
            slot_parity[alloc_ptr[2:0]] <= alloc_parity;
        end
    end

    always @(posedge clk) begin
        if (fill) begin
            slot_vote_valid[fill_ptr[2:0]] <= fill_vote_valid;
            slot_vote_obj[fill_ptr[2:0]] <= fill_vote_obj;
        end
    end

    // head against the completing row
    wire [2:0]  head = head_ptr[2:0];
    wire        head_done = (fill_ptr != head_ptr);
    wire        same_frame = (slot_parity[head] == frame_parity);
    wire        row_equal = (slot_row[head] == cell_row);
    wire        row_behind = (slot_row[head] < cell_row);
    wire        present = head_done & same_frame & (~geom_known | (row_equal & ~missing));
    wire        discard = head_done & (~same_frame | (geom_known & (row_behind | (row_equal & missing))));
    wire        pop = (comp_take & present) | discard;
    wire [10:0] col_next = cell_col + 1'b1;
    wire        row_end = (col_next == geom_cells);

    assign room = ~((alloc_ptr[3] != head_ptr[3]) & (alloc_ptr[2:0] == head_ptr[2:0]));
    assign miss = comp_take & ~present;
    assign underrun = miss & ~missing;

    assign comp_ready = present;
    assign comp_count = slot_count[head] & {4{present & map_valid}};
    assign comp_vote_valid = slot_vote_valid[head] & present & map_valid;
    assign comp_vote_obj = slot_vote_obj[head] & {6{comp_vote_valid}};

    // pointers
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
            if (pop)
                head_ptr <= head_ptr + 1'b1;
        end
    end

    // completing cell position
    always @(posedge clk) begin
        if (rst) begin
            frame_parity <= 1'b0;
            cell_row <= 11'd0;
            cell_col <= 11'd0;
            missing <= 1'b0;
        end else if (frame_start) begin
            frame_parity <= ~frame_parity;
            cell_row <= 11'd0;
            cell_col <= 11'd0;
            missing <= 1'b0;
        end else if (comp_take) begin
            if (row_end) begin
                cell_row <= cell_row + 1'b1;
                cell_col <= 11'd0;
                missing <= 1'b0;
            end else begin
                cell_col <= col_next;
                if (underrun & geom_known)
                    missing <= 1'b1;
            end
        end
    end

endmodule
