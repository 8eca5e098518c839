// Scheduler equivalence miter

module bank_scheduler_miter (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 arrive_valid,
    input  logic [1:0]           arrive_carrier,
    input  logic [3:0][8:0]      cfg_delay_next
);

    // Number carrier pairs as the scheduler does
    function automatic int pair_index(int first, int second);
        return first * (7 - first) / 2 + second - first - 1;
    endfunction

    logic [3:0]           scheduler_pend_full;
    logic [7:0]           scheduler_csb1;
    logic [7:0][7:0]      scheduler_addr1;
    logic [1:0]           scheduler_valid;
    logic [1:0][1:0]      scheduler_carrier;
    logic [1:0][1:0]      scheduler_g;
    logic [1:0][2:0]      scheduler_bank;
    logic [1:0]           scheduler_retire;
    logic [1:0][8:0]      scheduler_window_end;

    logic [3:0]           reference_pend_full;
    logic [7:0]           reference_csb1;
    logic [7:0][7:0]      reference_addr1;
    logic [1:0]           reference_valid;
    logic [1:0][1:0]      reference_carrier;
    logic [1:0][1:0]      reference_g;
    logic [1:0][2:0]      reference_bank;
    logic [1:0]           reference_retire;
    logic [1:0][8:0]      reference_window_end;

    logic [3:0][8:0]      cfg_delay;
    logic [8:0]           high_expected;

    logic                 started = 1'b0;

    logic                 outputs_equal;
    logic                 rule_state_valid;
    logic                 carriers_match;
    logic [5:0]           order_match;
    logic [5:0]           first_order_match;
    logic                 grants_match;
    logic                 grants_before = 1'b1;

    bank_scheduler scheduler (
        .clk            (clk),
        .rst_n          (rst_n),
        .arrive_valid   (arrive_valid),
        .arrive_carrier (arrive_carrier),
        .cfg_delay      (cfg_delay),
        .cfg_delay_next (cfg_delay_next),
        .pend_full      (scheduler_pend_full),
        .bank_csb1      (scheduler_csb1),
        .bank_addr1     (scheduler_addr1),
        .rd_valid       (scheduler_valid),
        .rd_carrier     (scheduler_carrier),
        .rd_g           (scheduler_g),
        .rd_bank        (scheduler_bank),
        .rd_retire      (scheduler_retire),
        .rd_window_end  (scheduler_window_end)
    );

    bank_scheduler_rule reference (
        .clk            (clk),
        .rst_n          (rst_n),
        .arrive_valid   (arrive_valid),
        .arrive_carrier (arrive_carrier),
        .cfg_delay      (cfg_delay),
        .pend_full      (reference_pend_full),
        .bank_csb1      (reference_csb1),
        .bank_addr1     (reference_addr1),
        .rd_valid       (reference_valid),
        .rd_carrier     (reference_carrier),
        .rd_g           (reference_g),
        .rd_bank        (reference_bank),
        .rd_retire      (reference_retire),
        .rd_window_end  (reference_window_end)
    );

    // Register the delay as the register block does
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_delay <= '0;
        end else begin
            cfg_delay <= cfg_delay_next;
        end
    end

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
        outputs_equal = scheduler_pend_full == reference_pend_full
                     && scheduler_csb1 == reference_csb1
                     && scheduler_addr1 == reference_addr1
                     && scheduler_valid == reference_valid
                     && scheduler_carrier == reference_carrier
                     && scheduler_g == reference_g
                     && scheduler_bank == reference_bank
                     && scheduler_retire == reference_retire
                     && scheduler_window_end == reference_window_end;
    end

    // Check the rule state on its own
    always_comb begin
        rule_state_valid = 1'b1;
        for (int k = 0; k < 4; k++) begin
            if (reference.pend[k] > 5'd16) begin
                rule_state_valid = 1'b0;
            end
            if (reference.g[k][0] > 3'd4 || reference.g[k][1] > 3'd4) begin
                rule_state_valid = 1'b0;
            end
            if (reference.g[k][0] == 3'd4 && reference.g[k][1] == 3'd4) begin
                rule_state_valid = 1'b0;
            end
            if (reference.pend[k] == 5'd0 && reference.g[k] != '0) begin
                rule_state_valid = 1'b0;
            end
        end
    end

    // Tie the carrier state to the rule state
    always_comb begin
        carriers_match = 1'b1;
        for (int k = 0; k < 4; k++) begin
            if (scheduler.pend[k] != reference.pend[k] || scheduler.head_chip[k] != reference.head_chip[k]) begin
                carriers_match = 1'b0;
            end
            if (scheduler.active[k] != (reference.pend[k] != 5'd0)) begin
                carriers_match = 1'b0;
            end
            for (int h = 0; h < 2; h++) begin
                if (scheduler.step[k][h] != reference.g[k][h]) begin
                    carriers_match = 1'b0;
                end
                if (scheduler.read_base[k][h] != reference.head_chip[k] - 9'd15 + 9'(8 * h) + 9'(2 * reference.g[k][h])) begin
                    carriers_match = 1'b0;
                end
                if (scheduler.low_chip[k][h] != scheduler.read_base[k][h] - cfg_delay[k]) begin
                    carriers_match = 1'b0;
                end
                high_expected = scheduler.low_chip[k][h] + 9'd1;
                if (scheduler.high_chip[k][h] != high_expected[8:3]) begin
                    carriers_match = 1'b0;
                end
            end
        end
        for (int low = 0; low < 4; low++) begin
            for (int high = 0; high < 4; high++) begin
                if (scheduler.cross_distance[low][high] != 3'(scheduler.low_chip[high][1][2:0] - scheduler.low_chip[low][0][2:0])) begin
                    carriers_match = 1'b0;
                end
            end
        end
    end

    // Read the pair counts as the arrival order of every two pending chips
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                order_match[pair_index(i, j)] = scheduler.older_pair[pair_index(i, j)] == (scheduler.ahead[pair_index(i, j)][0] == 5'd0);
                for (int a = 0; a < 16; a++) begin
                    if (a < reference.pend[i]) begin
                        if (scheduler.ahead[pair_index(i, j)][a] > reference.pend[j]) begin
                            order_match[pair_index(i, j)] = 1'b0;
                        end
                        if (a + 1 < reference.pend[i] && scheduler.ahead[pair_index(i, j)][a] > scheduler.ahead[pair_index(i, j)][a + 1]) begin
                            order_match[pair_index(i, j)] = 1'b0;
                        end
                        for (int b = 0; b < 16; b++) begin
                            if (b < reference.pend[j] && reference.earlier[pair_index(i, j)][a][b] != (scheduler.ahead[pair_index(i, j)][a] <= 5'(b))) begin
                                order_match[pair_index(i, j)] = 1'b0;
                            end
                        end
                    end else if (scheduler.ahead[pair_index(i, j)][a] != 5'd0) begin
                        order_match[pair_index(i, j)] = 1'b0;
                    end
                end
            end
        end
    end

    // Compare the order of the two first chips, which is all that the grants read
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                first_order_match[pair_index(i, j)] = reference.pend[i] == 5'd0 || reference.pend[j] == 5'd0
                                                   || scheduler.older_pair[pair_index(i, j)] == reference.earlier[pair_index(i, j)][0][0];
            end
        end
    end

    // Compare the grants of this cycle
    always_comb begin
        grants_match = scheduler.retire == reference.retire;
        for (int k = 0; k < 4; k++) begin
            for (int h = 0; h < 2; h++) begin
                if (scheduler.first_grant[k][h] != (reference.first_valid && reference.first_carrier == 2'(k) && reference.first_half == 1'(h))) begin
                    grants_match = 1'b0;
                end
                if (scheduler.second_grant[k][h] != (reference.second_valid && reference.second_carrier == 2'(k) && reference.second_half == 1'(h))) begin
                    grants_match = 1'b0;
                end
            end
        end
    end

    // Keep the grant check of the previous cycle
    always_ff @(posedge clk) begin
        grants_before <= grants_match;
    end

    // Prove all groups in one induction, or one group per task. In each cycle
    // the carrier state follows from the carrier state and grants of the cycle
    // before, the arrival order of a pair from those and its own previous value,
    // the grants from the carrier state and first-chip order of the same cycle,
    // and the outputs from the carrier state, grants and outputs of the cycle
    // before. A task therefore takes as given only groups that an earlier link of
    // this chain proves.
`ifdef PROVE_WHOLE
    always_comb begin
        assert (rule_state_valid);
        assert (carriers_match);
        assert (order_match == '1);
        assert (first_order_match == '1);
        assert (grants_match);
        assert (outputs_equal);
    end
`elsif PROVE_CARRIERS
    always_comb begin
        assert (rule_state_valid);
        assert (carriers_match);
        assume (grants_before);
    end
`elsif PROVE_ORDER
    always_comb begin
        assert (order_match[`ORDER_PAIR]);
        assert (first_order_match[`ORDER_PAIR]);
        assume (rule_state_valid);
        assume (carriers_match);
        assume (grants_before);
    end
`elsif PROVE_GRANTS
    always_comb begin
        assert (grants_match);
        assume (rule_state_valid);
        assume (carriers_match);
        assume (first_order_match == '1);
    end
`else
    always_comb begin
        assert (outputs_equal);
        assume (rule_state_valid);
        assume (carriers_match);
        assume (grants_before);
    end
`endif

endmodule
