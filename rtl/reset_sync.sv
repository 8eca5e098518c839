// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic stage_first;
    logic stage_second;

    // Catch the reset at once in the first stage
    // Even a pulse shorter than a clock period clears it.
    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage_first <= 1'b0;
        end else begin
            stage_first <= 1'b1;
        end
    end

    // Assert and release the output at clock edges only
    // Registers that the reset does not clear sample signals from registers that it does. A reset that
    // asserted between edges would let such loads, and the far side of a port, take different decisions
    // at one edge.
    always_ff @(posedge clk) begin
        stage_second <= stage_first;
    end

    // Bypass the synchronizer in test mode so that scan controls the reset.
    assign reset_n_out = test_mode ? reset_n_in : stage_second;

endmodule
