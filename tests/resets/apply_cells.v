// Register and clock gate models with skew

`timescale 1ns/1ps

// Every output changes 0.6 ns after its own clock, later than the 0.545 ns of skew across the tree, so
// that every timed path keeps its hold margin and only the untimed reset paths can race a clock.
`define CLOCK_TO_OUTPUT 0.6
`define RESET_TO_OUTPUT 0.3
`define LATCH_DELAY 0.15

// Spread a clock over the tree
// The transport delay keeps every pulse, however short.
module skew_tree #(
    parameter integer LEAVES = 12,
    parameter real    SPAN = 0.545
) (
    input                   root,
    output reg [LEAVES-1:0] leaves
);

    genvar leaf;
    for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : g_leaf
        always @(root) begin
            leaves[leaf] <= #(SPAN * leaf / (LEAVES - 1)) root;
        end
    end

endmodule

// Register without reset
// A register behind a clock gate needs a high pulse of MIN_PULSE ns, or it keeps its value. Zero turns
// the check off for the registers on the tree.
module skew_flop #(
    parameter real MIN_PULSE = 0.0
) (
    input      C,
    input      D,
    output reg Q
);

    reg sample;

    always @(posedge C) begin
        sample = D;
        if (MIN_PULSE > 0.0) begin
            #(MIN_PULSE);
            if (C === 1'b1) begin
                Q <= #(`CLOCK_TO_OUTPUT - MIN_PULSE) sample;
            end
        end else begin
            Q <= #(`CLOCK_TO_OUTPUT) sample;
        end
    end

endmodule

// Register with an asynchronous clear or set
// The clear reaches the output after its own delay and holds it until R rises. A capture still in flight
// when R falls is dropped at the release.
module skew_flop_reset #(
    parameter real MIN_PULSE = 0.0,
    parameter      VALUE = 1'b0
) (
    input  C,
    input  D,
    input  R,
    output Q
);

    reg sample;
    reg stored = VALUE;
    reg released = 1'b0;

    always @(posedge C) begin
        if (R === 1'b1) begin
            sample = D;
            if (MIN_PULSE > 0.0) begin
                #(MIN_PULSE);
                if (C === 1'b1) begin
                    stored <= #(`CLOCK_TO_OUTPUT - MIN_PULSE) sample;
                end
            end else begin
                stored <= #(`CLOCK_TO_OUTPUT) sample;
            end
        end
    end

    always @(posedge R) begin
        stored = VALUE;
    end

    always @(R) begin
        released <= #(`RESET_TO_OUTPUT) R;
    end

    assign Q = released === 1'b1 ? stored : VALUE;

endmodule

module skew_flop_clear #(
    parameter real MIN_PULSE = 0.0
) (
    input  C,
    input  D,
    input  R,
    output Q
);

    skew_flop_reset #(.MIN_PULSE(MIN_PULSE), .VALUE(1'b0)) u_flop (.C(C), .D(D), .R(R), .Q(Q));

endmodule

module skew_flop_set #(
    parameter real MIN_PULSE = 0.0
) (
    input  C,
    input  D,
    input  R,
    output Q
);

    skew_flop_reset #(.MIN_PULSE(MIN_PULSE), .VALUE(1'b1)) u_flop (.C(C), .D(D), .R(R), .Q(Q));

endmodule

// Clock gate
// The latch follows the enable while the clock is low, with its own delay. An enable that falls less than
// that delay before the clock rises still reaches the output after the rise, which gives a short pulse on
// GCLK, as a latch that closes on a changing input can.
module sky130_fd_sc_hd__sdlclkp_2 (
    output GCLK,
    input  SCE,
    input  GATE,
    input  CLK
);

    reg latched = 1'b0;

    always @(CLK or GATE or SCE) begin
        if (CLK === 1'b0) begin
            latched <= #(`LATCH_DELAY) GATE | SCE;
        end
    end

    assign GCLK = CLK & latched;

endmodule
