// Clock gate

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    sky130_fd_sc_hd__sdlclkp_2 u_gate (
        .GCLK (gated_clk),
        .SCE  (test_enable),
        .GATE (enable),
        .CLK  (clk)
    );

endmodule
