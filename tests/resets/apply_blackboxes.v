// Cells kept whole in the register netlist

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output [31:0] dout1
);
endmodule

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_2 (
    output GCLK,
    input  SCE,
    input  GATE,
    input  CLK
);
endmodule
