// Reset synchronizer: asserted at once, released after two edges
//
// In test mode the port reset drives the domain directly, so that scan
// capture controls it. The bypass is an AND of the port reset with
// test_mode on a kept wire, ORed onto the synchronized level: in function
// mode (test_mode = 0) that gate is constant, so no path leads from the
// port reset past the synchronizer. As a plain multiplexer, synthesis
// merged the bypass into complex gates, and the sign-off crossing report
// then found the port reset reaching functional flops directly. In test
// mode the result is the same as the multiplexer's: a low port reset
// clears stage2 at once, and a high one passes through the AND.
module lsl_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_sync
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    (* keep *) wire reset_bypass;

    assign reset_bypass = rst_n & test_mode;
    assign rst_n_sync = stage2 | reset_bypass;

endmodule
