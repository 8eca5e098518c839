// Scheduler without the older_pair reset

module no_reset_scheduler (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 arrive_valid,
    input  logic [1:0]           arrive_carrier,
    input  logic [3:0][8:0]      cfg_delay,
    input  logic [3:0][8:0]      cfg_delay_next
);

    logic [3:0]           written_pend_full;
    logic [7:0]           written_csb1;
    logic [7:0][7:0]      written_addr1;
    logic [1:0]           written_valid;
    logic [1:0][1:0]      written_carrier;
    logic [1:0][1:0]      written_g;
    logic [1:0][2:0]      written_bank;
    logic [1:0]           written_retire;
    logic [1:0][8:0]      written_window_end;

    logic [3:0]           copy_pend_full;
    logic [7:0]           copy_csb1;
    logic [7:0][7:0]      copy_addr1;
    logic [1:0]           copy_valid;
    logic [1:0][1:0]      copy_carrier;
    logic [1:0][1:0]      copy_g;
    logic [1:0][2:0]      copy_bank;
    logic [1:0]           copy_retire;
    logic [1:0][8:0]      copy_window_end;

    logic                 started = 1'b0;
    logic                 outputs_equal;
    logic                 state_equal;

    bank_scheduler written (
        .clk            (clk),
        .rst_n          (rst_n),
        .arrive_valid   (arrive_valid),
        .arrive_carrier (arrive_carrier),
        .cfg_delay      (cfg_delay),
        .cfg_delay_next (cfg_delay_next),
        .pend_full      (written_pend_full),
        .bank_csb1      (written_csb1),
        .bank_addr1     (written_addr1),
        .rd_valid       (written_valid),
        .rd_carrier     (written_carrier),
        .rd_g           (written_g),
        .rd_bank        (written_bank),
        .rd_retire      (written_retire),
        .rd_window_end  (written_window_end)
    );

    bank_scheduler_no_reset copy (
        .clk            (clk),
        .rst_n          (rst_n),
        .arrive_valid   (arrive_valid),
        .arrive_carrier (arrive_carrier),
        .cfg_delay      (cfg_delay),
        .cfg_delay_next (cfg_delay_next),
        .pend_full      (copy_pend_full),
        .bank_csb1      (copy_csb1),
        .bank_addr1     (copy_addr1),
        .rd_valid       (copy_valid),
        .rd_carrier     (copy_carrier),
        .rd_g           (copy_g),
        .rd_bank        (copy_bank),
        .rd_retire      (copy_retire),
        .rd_window_end  (copy_window_end)
    );

    // Start in reset
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Compare every output
    always_comb begin
        outputs_equal = written_pend_full == copy_pend_full
                     && written_csb1 == copy_csb1
                     && written_addr1 == copy_addr1
                     && written_valid == copy_valid
                     && written_carrier == copy_carrier
                     && written_g == copy_g
                     && written_bank == copy_bank
                     && written_retire == copy_retire
                     && written_window_end == copy_window_end;
    end

    // Compare every register, which makes the comparison inductive
    // The copy keeps older_pair through a reset, so the two may differ until a carrier is active. No grant
    // is made before that, and the first edge out of reset loads older_pair from the reset state.
    always_comb begin
        state_equal = written.pend == copy.pend
                   && written.active == copy.active
                   && written.head_chip == copy.head_chip
                   && written.step == copy.step
                   && written.read_base == copy.read_base
                   && written.ahead == copy.ahead
                   && written.low_chip == copy.low_chip
                   && written.high_chip == copy.high_chip
                   && written.cross_distance == copy.cross_distance
                   && written.bank_csb1 == copy.bank_csb1
                   && written.bank_addr1 == copy.bank_addr1
                   && written.rd_valid == copy.rd_valid
                   && written.rd_carrier == copy.rd_carrier
                   && written.rd_g == copy.rd_g
                   && written.rd_bank == copy.rd_bank
                   && written.rd_retire == copy.rd_retire
                   && written.rd_window_end == copy.rd_window_end
                   && (!rst_n || written.active == 4'd0 || written.older_pair == copy.older_pair);
    end

    // Judge a planted copy on the outputs alone
    always_comb begin
        assert (outputs_equal);
`ifndef OUTPUTS_ONLY
        if (started) begin
            assert (state_equal);
        end
`endif
    end

endmodule
