// SRAM macro model with read-port trace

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

    reg        trace_enabled;
    reg        sampled_csb0;
    reg        sampled_web0;
    reg [3:0]  sampled_wmask0;
    reg [7:0]  sampled_addr0;
    reg [31:0] sampled_din0;
    reg        sampled_csb1;
    reg [7:0]  sampled_addr1;
    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [7:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [7:0]  addr1_reg;

    // Start deselected so that no access happens before the first rising edge
    initial begin
        trace_enabled = $test$plusargs("trace_sram");
        sampled_csb0 = 1'b1;
        sampled_csb1 = 1'b1;
        csb0_reg = 1'b1;
        csb1_reg = 1'b1;
    end

    // Sample the pins at the falling edge. In a zero-delay netlist the clock buffers can let
    // the new register values reach these pins before this model sees the rising edge.
    always @(negedge clk0) begin
        sampled_csb0 <= csb0;
        sampled_web0 <= web0;
        sampled_wmask0 <= wmask0;
        sampled_addr0 <= addr0;
        sampled_din0 <= din0;
    end

    always @(negedge clk1) begin
        sampled_csb1 <= csb1;
        sampled_addr1 <= addr1;
    end

    // Register the inputs at the rising edge
    always @(posedge clk0) begin
        csb0_reg <= sampled_csb0;
        web0_reg <= sampled_web0;
        wmask0_reg <= sampled_wmask0;
        addr0_reg <= sampled_addr0;
        din0_reg <= sampled_din0;
        dout0 <= #1 32'bx;
    end

    always @(posedge clk1) begin
        csb1_reg <= sampled_csb1;
        addr1_reg <= sampled_addr1;
        dout1 <= #1 32'bx;
    end

    // Write port 0 at the falling edge
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0])
                memory[addr0_reg][7:0] = din0_reg[7:0];
            if (wmask0_reg[1])
                memory[addr0_reg][15:8] = din0_reg[15:8];
            if (wmask0_reg[2])
                memory[addr0_reg][23:16] = din0_reg[23:16];
            if (wmask0_reg[3])
                memory[addr0_reg][31:24] = din0_reg[31:24];
        end
        if (!csb0_reg && web0_reg)
            dout0 <= memory[addr0_reg];
    end

    // Read port 1 at the falling edge
    always @(negedge clk1) begin
        if (!csb1_reg) begin
            if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
                $display("ERROR %m: address %h read and written at the same edge", addr1_reg);
                dout1 <= 32'bx;
            end else begin
                dout1 <= memory[addr1_reg];
            end
        end
    end

    // Log the read-port pins once per cycle
    always @(negedge clk1) begin
        if (trace_enabled)
            $display("SRAM %0t %m %b %h", $time, csb1, addr1);
    end

endmodule
