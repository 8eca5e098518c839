// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic stage_first;
    logic stage_second;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // Bypass the synchronizer in test mode so that scan controls the reset.
    assign reset_n_out = test_mode ? reset_n_in : stage_second;

endmodule
