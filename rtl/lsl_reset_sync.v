// Reset synchronizer: asserted at once, released after two edges
//
// In test mode the port reset drives the domain directly, so that scan
// capture controls it.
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

    assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
