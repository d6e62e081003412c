// Statistics unit: count, luma sum, persistence sum and object vote per label
//
// Every labelled cell updates its label's entry in bank label[1:0]. The
// banks are read with no output register and written straight from the
// adder one edge later, so an update whose label repeats in the next cycle
// takes its operand from the result register instead of the bank. The
// resolver and the register readback use the same ports in idle cycles.
module lsl_stats (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        lab_valid,
    input  wire [8:0]  lab_label,
    input  wire        lab_first,
    input  wire [7:0]  lab_luma,
    input  wire [3:0]  lab_count,
    // no use for the border flag until bit 63 carries it
    // verilator lint_off UNUSEDSIGNAL
    input  wire        lab_border,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        lab_vote_valid,
    input  wire [5:0]  lab_vote_obj,
    output wire        stats_idle,

    input  wire        st_res_ren,
    input  wire [8:0]  st_res_rlabel,
    output wire [63:0] st_res_rdata,
    input  wire        st_res_wen,
    input  wire [8:0]  st_res_wlabel,
    input  wire [63:0] st_res_wdata,

    input  wire        rb_stats_req,
    input  wire [8:0]  rb_stats_label,
    output reg         rb_stats_ack,
    output reg  [63:0] rb_stats_data
);

    localparam [10:0] COUNT_MAX = 11'd2047;

    // pipeline control
    reg        a_valid;
    reg        b_valid;
    reg        c_valid;
    reg [3:0]  c_from_bank;
    reg        c_from_result;

    // pipeline data, on the gated clock
    reg [8:0]  a_label;
    reg        a_first;
    reg [7:0]  a_luma;
    reg [3:0]  a_count;
    reg        a_vote_valid;
    reg [5:0]  a_vote_obj;
    reg [8:0]  b_label;
    reg        b_first;
    reg [7:0]  b_luma;
    reg [3:0]  b_count;
    reg        b_vote_valid;
    reg [5:0]  b_vote_obj;
    reg [8:0]  c_label;
    reg [7:0]  c_luma;
    reg [3:0]  c_count;
    reg        c_vote_valid;
    reg [5:0]  c_vote_obj;
    reg [61:0] result;
    reg        result_saturated;

    // readback
    reg        rb_armed;
    reg        rb_pending;
    reg [8:0]  rb_label;
    reg        rb_issued;
    reg        rb_arrived;

    reg [1:0]  read_bank;
    reg [1:0]  data_bank;

    wire        pipe_clk;
    wire        pipe_active;
    wire        lab_update;
    wire        bypass_next;
    wire        rb_issue;
    wire [8:0]  read_label;
    wire        read_enable;
    wire [63:0] rdata_bank0;
    wire [63:0] rdata_bank1;
    wire [63:0] rdata_bank2;
    wire [63:0] rdata_bank3;
    wire [63:0] rdata;

    wire [61:0] entry;
    wire [3:0]  bank_saturated;
    wire [10:0] old_count;
    wire [18:0] old_luma;
    wire [14:0] old_persist;
    wire [5:0]  old_vote;
    wire [10:0] old_votes;
    wire        saturated;
    wire [10:0] new_count;
    wire [18:0] new_luma;
    wire [14:0] new_persist;
    wire        votes_empty;
    wire        vote_same;
    wire [5:0]  new_vote;
    wire [10:0] new_votes;
    wire [61:0] update;

    wire        write_any;
    wire [8:0]  write_label;
    wire [63:0] write_data;

    assign lab_update = lab_valid & (lab_label != 9'd0);
    assign pipe_active = lab_valid | a_valid | b_valid | c_valid;

    lsl_clock_gate u_pipe_gate (
        .clk        (clk),
        .enable     (pipe_active),
        .test_enable(scan_en),
        .gated_clk  (pipe_clk)
    );

    // update valids and the repeat check
    assign bypass_next = b_valid & c_valid & (b_label == c_label);

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            a_valid <= lab_update;
            b_valid <= a_valid;
            c_valid <= b_valid;
        end
    end

    // One-hot operand selects, decoded a cycle early so that the bank
    // data passes a single AND-OR level. All zero for a new label.
    always @(posedge clk) begin
        c_from_bank[0] <= ~b_first & ~bypass_next & (read_bank == 2'd0);
        c_from_bank[1] <= ~b_first & ~bypass_next & (read_bank == 2'd1);
        c_from_bank[2] <= ~b_first & ~bypass_next & (read_bank == 2'd2);
        c_from_bank[3] <= ~b_first & ~bypass_next & (read_bank == 2'd3);
        c_from_result <= ~b_first & bypass_next;
    end

    // update payload
    always @(posedge pipe_clk) begin
        a_label <= lab_label;
        a_first <= lab_first;
        a_luma <= lab_luma;
        a_count <= lab_count;
        a_vote_valid <= lab_vote_valid;
        a_vote_obj <= lab_vote_obj;
        b_label <= a_label;
        b_first <= a_first;
        b_luma <= a_luma;
        b_count <= a_count;
        b_vote_valid <= a_vote_valid;
        b_vote_obj <= a_vote_obj;
        c_label <= b_label;
        c_luma <= b_luma;
        c_count <= b_count;
        c_vote_valid <= b_vote_valid;
        c_vote_obj <= b_vote_obj;
        result <= saturated ? entry : update;
        result_saturated <= saturated | (old_count == 11'd2046);
    end

    assign stats_idle = ~(a_valid | b_valid | c_valid);

    // read port: updates, then the resolver, then readback
    assign rb_issue = rb_pending & ~a_valid & ~st_res_ren;
    assign read_enable = a_valid | st_res_ren | rb_pending;
    assign read_label = a_valid ? a_label :
                        st_res_ren ? st_res_rlabel :
                        rb_label;

    always @(posedge clk) begin
        read_bank <= read_label[1:0];
        data_bank <= read_bank;
    end

    assign rdata = (data_bank == 2'd0) ? rdata_bank0 :
                   (data_bank == 2'd1) ? rdata_bank1 :
                   (data_bank == 2'd2) ? rdata_bank2 :
                   rdata_bank3;
    assign st_res_rdata = rdata;

    // operand: zero for a new label, the last result for a repeat
    assign entry = ({62{c_from_bank[0]}} & rdata_bank0[61:0]) |
                   ({62{c_from_bank[1]}} & rdata_bank1[61:0]) |
                   ({62{c_from_bank[2]}} & rdata_bank2[61:0]) |
                   ({62{c_from_bank[3]}} & rdata_bank3[61:0]) |
                   ({62{c_from_result}} & result);

    // saturation found per source, beside the operand mux
    assign bank_saturated[0] = (rdata_bank0[10:0] == COUNT_MAX);
    assign bank_saturated[1] = (rdata_bank1[10:0] == COUNT_MAX);
    assign bank_saturated[2] = (rdata_bank2[10:0] == COUNT_MAX);
    assign bank_saturated[3] = (rdata_bank3[10:0] == COUNT_MAX);

    assign old_count = entry[10:0];
    assign old_luma = entry[29:11];
    assign old_persist = entry[44:30];
    assign old_vote = entry[50:45];
    assign old_votes = entry[61:51];

    assign saturated = |(c_from_bank & bank_saturated) | (c_from_result & result_saturated);
    assign new_count = old_count + 11'd1;
    assign new_luma = old_luma + {11'd0, c_luma};
    assign new_persist = old_persist + {11'd0, c_count};

    // majority vote step
    assign votes_empty = (old_votes == 11'd0);
    assign vote_same = (old_vote == c_vote_obj);
    assign new_vote = (c_vote_valid & votes_empty) ? c_vote_obj : old_vote;
    assign new_votes = ~c_vote_valid ? old_votes :
                       votes_empty ? 11'd1 :
                       vote_same ? old_votes + 11'd1 :
                       old_votes - 11'd1;

    assign update = {new_votes, new_vote, new_persist, new_luma, new_count};

    // write port: updates, else the resolver. A saturated entry is not
    // written, so the adder output goes to the pins without a hold mux.
    // Bits 63:62 are written zero; the border flag would be ORed into
    // bit 63 here.
    assign write_any = (c_valid & ~saturated) | (~c_valid & st_res_wen);
    assign write_label = c_valid ? c_label : st_res_wlabel;
    assign write_data = c_valid ? {2'b00, update} : st_res_wdata;

    lsl_rf_128x64 #(
        .READ_REG (0),
        .WRITE_REG(0)
    ) u_stats0 (
        .clk  (clk),
        .ren  (read_enable & (read_label[1:0] == 2'd0)),
        .raddr(read_label[8:2]),
        .rdata(rdata_bank0),
        .wen  (write_any & (write_label[1:0] == 2'd0)),
        .waddr(write_label[8:2]),
        .wdata(write_data),
        .wmask({64{1'b1}})
    );

    lsl_rf_128x64 #(
        .READ_REG (0),
        .WRITE_REG(0)
    ) u_stats1 (
        .clk  (clk),
        .ren  (read_enable & (read_label[1:0] == 2'd1)),
        .raddr(read_label[8:2]),
        .rdata(rdata_bank1),
        .wen  (write_any & (write_label[1:0] == 2'd1)),
        .waddr(write_label[8:2]),
        .wdata(write_data),
        .wmask({64{1'b1}})
    );

    lsl_rf_128x64 #(
        .READ_REG (0),
        .WRITE_REG(0)
    ) u_stats2 (
        .clk  (clk),
        .ren  (read_enable & (read_label[1:0] == 2'd2)),
        .raddr(read_label[8:2]),
        .rdata(rdata_bank2),
        .wen  (write_any & (write_label[1:0] == 2'd2)),
        .waddr(write_label[8:2]),
        .wdata(write_data),
        .wmask({64{1'b1}})
    );

    lsl_rf_128x64 #(
        .READ_REG (0),
        .WRITE_REG(0)
    ) u_stats3 (
        .clk  (clk),
        .ren  (read_enable & (read_label[1:0] == 2'd3)),
        .raddr(read_label[8:2]),
        .rdata(rdata_bank3),
        .wen  (write_any & (write_label[1:0] == 2'd3)),
        .waddr(write_label[8:2]),
        .wdata(write_data),
        .wmask({64{1'b1}})
    );

    // readback: a request is taken on its first cycle and held requests
    // are not taken again until they drop
    always @(posedge clk) begin
        if (rst) begin
            rb_armed <= 1'b1;
            rb_pending <= 1'b0;
            rb_issued <= 1'b0;
            rb_arrived <= 1'b0;
            rb_stats_ack <= 1'b0;
        end else begin
            if (rb_stats_req & rb_armed & ~rb_pending) begin
                rb_armed <= 1'b0;
                rb_pending <= 1'b1;
            end else begin
                if (~rb_stats_req) begin
                    rb_armed <= 1'b1;
                end
                if (rb_issue) begin
                    rb_pending <= 1'b0;
                end
            end
            rb_issued <= rb_issue;
            rb_arrived <= rb_issued;
            rb_stats_ack <= rb_arrived;
        end
    end

    always @(posedge clk) begin
        if (rb_stats_req & rb_armed & ~rb_pending) begin
            rb_label <= rb_stats_label;
        end
        if (rb_arrived) begin
            rb_stats_data <= rdata;
        end
    end

endmodule
