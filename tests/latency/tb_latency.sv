// Equalizer output probe

module tb_latency;

    tb_chip_eq bench ();

    // Print every equalized chip with its cycle
    always @(negedge bench.clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (bench.dut.u_accumulator.eq_valid[slot] !== 1'b0)
                $display("EQ %0d %0d %0d %0d %0d %0d %b",
                         bench.cycle,
                         slot,
                         bench.dut.u_accumulator.eq_carrier[slot],
                         bench.dut.u_accumulator.eq_window_end[slot],
                         $signed(bench.dut.u_accumulator.eq_i[slot]),
                         $signed(bench.dut.u_accumulator.eq_q[slot]),
                         bench.dut.u_accumulator.eq_valid[slot]);
        end
    end

endmodule
