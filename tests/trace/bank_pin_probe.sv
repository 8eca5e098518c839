// Bank read-port probe

module bank_pin_probe (
    input logic       clk1,
    input logic       csb1,
    input logic [7:0] addr1
);

    integer bank = -1;

    // Find the bank number in the instance path
    // The path holds u_bank_N both in the RTL and in a flattened copy of it.
    initial begin
        string path;
        path = $sformatf("%m");
        for (int i = 0; i + 7 < path.len(); i++) begin
            if (bank < 0 && path.substr(i, i + 6) == "u_bank_" && path[i + 7] >= "0" && path[i + 7] <= "7")
                bank = path[i + 7] - "0";
        end
        if (bank < 0)
            $display("ERROR no bank number in the probe path %0s", path);
        else
            tb_chip_eq.bank_probed[bank] = 1'b1;
    end

    // Sample the read port at the falling edge
    always @(negedge clk1) begin
        if (bank >= 0)
            tb_chip_eq.bank_pins[bank] <= {csb1, addr1};
    end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 bank_pin_probe u_pin_probe (
    .clk1  (clk1),
    .csb1  (csb1),
    .addr1 (addr1)
);
