// Sample bank

module sram_bank (
    input  logic        clk,
    input  logic        csb0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    // Write on port 0, read on port 1
    // verilator lint_off PINCONNECTEMPTY
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1)
    );
    // verilator lint_on PINCONNECTEMPTY

endmodule
