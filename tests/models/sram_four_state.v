// SRAM macro, four-state model
`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    inout             vccd1,
    inout             vssd1,
`endif
    input             clk0,
    input             csb0,
    input             web0,
    input      [3:0]  wmask0,
    input      [7:0]  addr0,
    input      [31:0] din0,
    output reg [31:0] dout0,
    input             clk1,
    input             csb1,
    input      [7:0]  addr1,
    output reg [31:0] dout1
);

    reg [31:0] memory [0:255];

    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [7:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [7:0]  addr1_reg;

    reg        checking;
    real       check_from;
    integer    unknown_csb0;
    integer    unknown_web0;
    integer    unknown_csb1;
    real       first_csb0;
    real       first_web0;
    real       first_csb1;
    integer    edges0;
    integer    edges1;
    integer    word;
    integer    byte_lane;

    // Check the control pins only when asked to
    initial begin
        checking = $value$plusargs("xcheck_from=%f", check_from);
        unknown_csb0 = 0;
        unknown_web0 = 0;
        unknown_csb1 = 0;
        edges0 = 0;
        edges1 = 0;
    end

    // Register port 0 at the rising edge
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
        dout0 <= #1 32'bx;
    end

    // Register port 1 at the rising edge
    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
        dout1 <= #1 32'bx;
    end

    // Count unknown control pins
    always @(posedge clk0) begin
        if (checking && $realtime >= check_from) begin
            edges0 = edges0 + 1;
            if (csb0 !== 1'b0 && csb0 !== 1'b1) begin
                if (unknown_csb0 == 0)
                    first_csb0 = $realtime;
                unknown_csb0 = unknown_csb0 + 1;
            end
            if (web0 !== 1'b0 && web0 !== 1'b1) begin
                if (unknown_web0 == 0)
                    first_web0 = $realtime;
                unknown_web0 = unknown_web0 + 1;
            end
        end
    end

    always @(posedge clk1) begin
        if (checking && $realtime >= check_from) begin
            edges1 = edges1 + 1;
            if (csb1 !== 1'b0 && csb1 !== 1'b1) begin
                if (unknown_csb1 == 0)
                    first_csb1 = $realtime;
                unknown_csb1 = unknown_csb1 + 1;
            end
        end
    end

    // Write port 0 at the falling edge
    // An unknown select, write enable or address makes every word that it could reach unknown.
    always @(negedge clk0) begin
        if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
            if (csb0_reg === 1'b0 && web0_reg === 1'b0 && ^addr0_reg !== 1'bx) begin
                for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1)
                    if (wmask0_reg[byte_lane] !== 1'b0)
                        memory[addr0_reg][8 * byte_lane +: 8] = wmask0_reg[byte_lane] === 1'b1 ? din0_reg[8 * byte_lane +: 8] : 8'bx;
            end else if (^addr0_reg !== 1'bx) begin
                memory[addr0_reg] = 32'bx;
            end else begin
                for (word = 0; word < 256; word = word + 1)
                    memory[word] = 32'bx;
            end
        end
        if (csb0_reg !== 1'b1 && web0_reg !== 1'b0)
            dout0 <= #1 csb0_reg === 1'b0 && web0_reg === 1'b1 ? memory[addr0_reg] : 32'bx;
    end

    // Read port 1 at the falling edge
    // A read of the word that port 0 writes at the same edge is undefined in the macro.
    always @(negedge clk1) begin
        if (csb1_reg === 1'b0 && ^addr1_reg !== 1'bx
                && (csb0_reg === 1'b1 || web0_reg === 1'b1 || (^addr0_reg !== 1'bx && addr0_reg !== addr1_reg)))
            dout1 <= #1 memory[addr1_reg];
        else if (csb1_reg !== 1'b1)
            dout1 <= #1 32'bx;
    end

    // Report each control pin
    final begin
        if (checking) begin
            if (unknown_csb0 == 0)
                $display("PASS %m csb0 known at %0d edges", edges0);
            else
                $display("FAIL %m csb0 unknown at %0d of %0d edges, first at %0.3f ns", unknown_csb0, edges0, first_csb0);
            if (unknown_web0 == 0)
                $display("PASS %m web0 known at %0d edges", edges0);
            else
                $display("FAIL %m web0 unknown at %0d of %0d edges, first at %0.3f ns", unknown_web0, edges0, first_web0);
            if (unknown_csb1 == 0)
                $display("PASS %m csb1 known at %0d edges", edges1);
            else
                $display("FAIL %m csb1 unknown at %0d of %0d edges, first at %0.3f ns", unknown_csb1, edges1, first_csb1);
        end
    end

endmodule
