// Clock gate cell, simulation model
// Behavioural stand-in for the kit's sdlclkp_2, whose model uses primitives that Verilator does not read.
module sky130_fd_sc_hd__sdlclkp_2 (
    output GCLK,
    input  SCE,
    input  GATE,
    input  CLK
);

    reg enable_latched;

    // Hold the enable while the clock is high
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
