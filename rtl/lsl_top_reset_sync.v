// Shell reset synchronizer: asserted at once, released after two edges
//
// The test bypass is the block's: an AND of the port reset with test_mode
// on a kept wire, ORed onto the synchronized level, so that in function mode
// no path leads from the port reset past the two stages.
module lsl_top_reset_sync (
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
