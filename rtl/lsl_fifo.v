// Register FIFO with registered room and data flags
module lsl_fifo #(
    parameter WIDTH      = 64,
    parameter DEPTH      = 4,
    parameter ADDR_WIDTH = 2
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] pop_data,
    output reg              not_full,
    output reg              not_empty
);

    localparam [ADDR_WIDTH:0]   FULL_COUNT = DEPTH;
    localparam [ADDR_WIDTH-1:0] LAST_SLOT = FULL_COUNT[ADDR_WIDTH-1:0] - 1'b1;

    reg [WIDTH-1:0]      entries [0:DEPTH-1];
    reg [ADDR_WIDTH-1:0] write_ptr;
    reg [ADDR_WIDTH-1:0] read_ptr;
    reg [ADDR_WIDTH:0]   count;

    wire                  do_push = push & not_full;
    wire                  do_pop = pop & not_empty;
    wire [ADDR_WIDTH-1:0] write_next = (write_ptr == LAST_SLOT) ? {ADDR_WIDTH{1'b0}} : write_ptr + 1'b1;
    wire [ADDR_WIDTH-1:0] read_next = (read_ptr == LAST_SLOT) ? {ADDR_WIDTH{1'b0}} : read_ptr + 1'b1;
    reg  [ADDR_WIDTH:0]   count_next;

    always @(*) begin
        count_next = count;
        if (do_push & ~do_pop)
            count_next = count + 1'b1;
        if (do_pop & ~do_push)
            count_next = count - 1'b1;
    end

    always @(posedge clk) begin
        if (do_push)
            entries[write_ptr] <= push_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= {ADDR_WIDTH{1'b0}};
            read_ptr <= {ADDR_WIDTH{1'b0}};
            count <= {(ADDR_WIDTH+1){1'b0}};
            not_full <= 1'b0;
            not_empty <= 1'b0;
        end else begin
            if (do_push)
                write_ptr <= write_next;
            if (do_pop)
                read_ptr <= read_next;
            count <= count_next;
            not_full <= (count_next != FULL_COUNT);
            not_empty <= (count_next != {(ADDR_WIDTH+1){1'b0}});
        end
    end

    assign pop_data = entries[read_ptr];

endmodule
