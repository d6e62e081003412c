// Clock duty of each macro clock pin in a bench run: the cycles in which
// the select that gates the pin is high, out of all cycles of clk. The
// low-power revision's write select of a register file is the early one
// that enables its wclk gate (LP_DUTY).
module macro_duty_counter (
    input wire clk,
    input wire first,
    input wire second
);

    longint cycles = 0;
    longint first_cycles = 0;
    longint second_cycles = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (first === 1'b1) first_cycles <= first_cycles + 1;
        if (second === 1'b1) second_cycles <= second_cycles + 1;
    end

    final begin
        $display("DUTY %m %0d %0d %0d", cycles, first_cycles, second_cycles);
    end

endmodule

bind lsl_sram_256x128 macro_duty_counter u_duty (.clk(clk), .first(ce_q), .second(1'b0));
bind lsl_sram_256x64 macro_duty_counter u_duty (.clk(clk), .first(ce_q), .second(1'b0));
bind lsl_sram_64x28 macro_duty_counter u_duty (.clk(clk), .first(ce_q), .second(1'b0));
`ifdef LP_DUTY
bind lsl_rf_128x64 macro_duty_counter u_duty (.clk(clk), .first(ren_q), .second(write_select));
`else
bind lsl_rf_128x64 macro_duty_counter u_duty (.clk(clk), .first(ren_q), .second(wen_pin));
`endif
