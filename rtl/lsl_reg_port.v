// Register port on reg_clk and its half of the crossing to the core
//
// We register the pins, forward a request to the core as the core_req level
// with address and data held, and raise reg_ack once the core's acknowledge
// has come back through three flip-flops. The core reset reaches this domain
// through a reset synchronizer and two more flip-flops, one stage fewer than
// the acknowledge, so a core reset that follows the acknowledge within one
// reg_clk period always cancels it and the request is served again after the
// reset. Once reg_ack is high it stays high until reg_req falls.
module lsl_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        test_mode,
    input  wire        core_rst_n_async,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    // Write data above bit 10 is not used by any register.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output reg         core_req,
    output reg         core_we,
    output reg  [7:0]  core_addr,
    output reg  [10:0] core_wdata,
    input  wire        core_ack,
    input  wire [31:0] core_rdata
);

    // Pin registers
    reg request;

    always @(posedge reg_clk) begin
        request <= reg_req;
    end

    // The address and data registers follow the pins except while a request
    // is forwarded. The core may still capture them for up to three clk
    // cycles after core_req falls, which is less than the one reg_clk cycle
    // before they can change again.
    always @(posedge reg_clk) begin
        if (!core_req) begin
            core_we    <= reg_we;
            core_addr  <= reg_addr;
            core_wdata <= reg_wdata[10:0];
        end
    end

    // Core reset, seen in this domain
    wire core_rst_n_sync;
    wire core_rst_n_retimed;

    lsl_reset_sync u_core_reset_sync (
        .clk       (reg_clk),
        .rst_n     (core_rst_n_async),
        .test_mode (test_mode),
        .rst_n_sync(core_rst_n_sync)
    );

    // The reset synchronizer asserts asynchronously, so its output is retimed
    // before it reaches any functional flip-flop.
    lsl_sync u_core_reset_retime (
        .clk  (reg_clk),
        .clear(1'b0),
        .d    (core_rst_n_sync),
        .q    (core_rst_n_retimed)
    );

    wire core_reset = ~core_rst_n_retimed;

    // Handshake
    wire ack_synced;
    reg  ack_seen;

    wire launch = request & ~core_req & ~reg_ack & ~ack_seen;

    // While the core reset is seen here, no acknowledge is taken. It lasts
    // longer than the three acknowledge stages need to empty, so an
    // acknowledge from before the reset never reaches reg_ack.
    wire granted = core_req & ack_seen & ~core_reset;

    // Clearing the acknowledge path at every launch keeps a late acknowledge
    // of a request withdrawn by reg_rst from being taken for the next one.
    lsl_sync u_ack_sync (
        .clk  (reg_clk),
        .clear(launch),
        .d    (core_ack),
        .q    (ack_synced)
    );

    always @(posedge reg_clk) begin
        if (launch) begin
            ack_seen <= 1'b0;
        end else begin
            ack_seen <= ack_synced;
        end
    end

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            core_req <= 1'b0;
        end else if (launch) begin
            core_req <= 1'b1;
        end else if (granted) begin
            core_req <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            reg_ack <= 1'b0;
        end else if (granted) begin
            reg_ack <= 1'b1;
        end else if (!request) begin
            reg_ack <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            reg_rdata <= 32'd0;
        end else if (granted) begin
            reg_rdata <= core_rdata;
        end
    end

endmodule
