// Scheduler rule, direct form

module bank_scheduler_rule (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 arrive_valid,
    input  logic [1:0]           arrive_carrier,
    input  logic [3:0][8:0]      cfg_delay,

    output logic [3:0]           pend_full,

    output logic [7:0]           bank_csb1,
    output logic [7:0][7:0]      bank_addr1,

    output logic [1:0]           rd_valid,
    output logic [1:0][1:0]      rd_carrier,
    output logic [1:0][1:0]      rd_g,
    output logic [1:0][2:0]      rd_bank,
    output logic [1:0]           rd_retire,
    output logic [1:0][8:0]      rd_window_end
);

    // First chip x0 of read (k, h, g)
    function automatic logic [8:0] read_chip(logic [8:0] head, logic [8:0] delay, int half, logic [2:0] g);
        logic [8:0] window_start;
        window_start = head - 9'd15 - delay;
        return window_start + 9'(8 * half) + 9'(2 * g);
    endfunction

    // Two reads starting on banks a and b share a bank
    function automatic logic reads_overlap(logic [2:0] bank_a, logic [2:0] bank_b);
        return bank_a == bank_b || 3'(bank_a + 3'd1) == bank_b || bank_a == 3'(bank_b + 3'd1);
    endfunction

    // Number carrier pairs i < j as 01 02 03 12 13 23
    function automatic int pair_index(int first, int second);
        return first * (7 - first) / 2 + second - first - 1;
    endfunction

    // Rule state
    logic [3:0][4:0]      pend;
    logic [3:0][8:0]      head_chip;
    logic [3:0][1:0][2:0] g;

    // earlier[p][a][b] is set when pending chip a of the lower carrier of pair p
    // arrived before pending chip b of the higher carrier. Entries of chips that
    // are not pending have no meaning.
    logic [5:0][15:0][15:0] earlier;

    logic [3:0][4:0]      pend_next;
    logic [3:0][8:0]      head_chip_next;
    logic [3:0][1:0][2:0] g_next;
    logic [5:0][15:0][15:0] earlier_kept;
    logic [5:0][15:0][15:0] earlier_next;

    logic [3:0][1:0]      request;
    logic [3:0][1:0][8:0] x0;
    logic [3:0][3:0]      first_before;
    logic                 first_ranked;
    logic [3:0]           eligible;

    logic                 first_valid;
    logic [1:0]           first_carrier;
    logic                 first_half;
    logic                 second_valid;
    logic [1:0]           second_carrier;
    logic                 second_half;
    logic [3:0]           retire;
    logic [3:0][4:0]      pend_kept;
    logic [3:0]           arrive_accept;

    logic [7:0]           csb_next;
    logic [7:0][7:0]      addr_next;
    logic [1:0]           valid_next;
    logic [1:0][1:0]      carrier_next;
    logic [1:0][1:0]      g_out_next;
    logic [1:0][2:0]      bank_next;
    logic [1:0]           retire_next;
    logic [1:0][8:0]      window_end_next;

    logic [1:0]           k;
    logic                 h;
    logic [8:0]           chip;

    // Report full carriers
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            pend_full[c] = pend[c] == 5'd16;
        end
    end

    // Apply the rule
    always_comb begin

        // List the requests and their first chips
        for (int c = 0; c < 4; c++) begin
            for (int half = 0; half < 2; half++) begin
                request[c][half] = pend[c] != 5'd0 && g[c][half] < 3'd4;
                x0[c][half] = read_chip(head_chip[c], cfg_delay[c], half, g[c][half]);
            end
        end

        // Order the oldest chips of every two carriers
        first_before = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                first_before[i][j] = earlier[pair_index(i, j)][0][0];
                first_before[j][i] = !earlier[pair_index(i, j)][0][0];
            end
        end

        // Grant the first ranked request
        first_valid = 1'b0;
        first_carrier = '0;
        first_half = 1'b0;
        for (int c = 0; c < 4; c++) begin
            for (int half = 0; half < 2; half++) begin
                first_ranked = request[c][half] && (half == 0 || !request[c][0]);
                for (int other = 0; other < 4; other++) begin
                    if (other != c && request[other] != '0 && !first_before[c][other]) begin
                        first_ranked = 1'b0;
                    end
                end
                if (first_ranked && !first_valid) begin
                    first_valid = 1'b1;
                    first_carrier = 2'(c);
                    first_half = 1'(half);
                end
            end
        end

        // Grant the second request
        second_half = !first_half;
        for (int c = 0; c < 4; c++) begin
            eligible[c] = first_valid && request[c][second_half] && !reads_overlap(x0[first_carrier][first_half][2:0], x0[c][second_half][2:0]);
        end
        second_valid = 1'b0;
        second_carrier = '0;
        for (int c = 0; c < 4; c++) begin
            first_ranked = eligible[c];
            for (int other = 0; other < 4; other++) begin
                if (other != c && eligible[other] && !first_before[c][other]) begin
                    first_ranked = 1'b0;
                end
            end
            if (first_ranked && !second_valid) begin
                second_valid = 1'b1;
                second_carrier = 2'(c);
            end
        end

        // Advance the granted pointers
        g_next = g;
        if (first_valid) begin
            g_next[first_carrier][first_half] = g[first_carrier][first_half] + 3'd1;
        end
        if (second_valid) begin
            g_next[second_carrier][second_half] = g[second_carrier][second_half] + 3'd1;
        end

        // Retire chips whose halves are both done
        pend_next = pend;
        head_chip_next = head_chip;
        for (int c = 0; c < 4; c++) begin
            retire[c] = g_next[c][0] == 3'd4 && g_next[c][1] == 3'd4;
            if (retire[c]) begin
                pend_next[c] = pend[c] - 5'd1;
                head_chip_next[c] = head_chip[c] + 9'd1;
                g_next[c][0] = 3'd0;
                g_next[c][1] = 3'd0;
            end
        end

        // Keep the counts before the arrival
        pend_kept = pend_next;

        // Drive the banks and describe each half
        csb_next = '1;
        addr_next = bank_addr1;
        valid_next = '0;
        carrier_next = rd_carrier;
        g_out_next = rd_g;
        bank_next = rd_bank;
        retire_next = '0;
        window_end_next = rd_window_end;
        k = '0;
        h = 1'b0;
        chip = '0;
        for (int grant = 0; grant < 2; grant++) begin
            if (grant == 0 ? first_valid : second_valid) begin
                k = grant == 0 ? first_carrier : second_carrier;
                h = grant == 0 ? first_half : second_half;
                chip = x0[k][h];
                csb_next[chip[2:0]] = 1'b0;
                addr_next[chip[2:0]] = {k, chip[8:3]};
                chip = chip + 9'd1;
                csb_next[chip[2:0]] = 1'b0;
                addr_next[chip[2:0]] = {k, chip[8:3]};
                valid_next[h] = 1'b1;
                carrier_next[h] = k;
                g_out_next[h] = g[k][h][1:0];
                bank_next[h] = x0[k][h][2:0];
                retire_next[h] = retire[k];
                window_end_next[h] = head_chip[k] - cfg_delay[k];
            end
        end

        // Count an arrival unless its carrier is full
        arrive_accept = '0;
        if (arrive_valid && pend[arrive_carrier] != 5'd16) begin
            arrive_accept[arrive_carrier] = 1'b1;
            pend_next[arrive_carrier] = pend_next[arrive_carrier] + 5'd1;
        end
    end

    // Move the later chips of every retiring carrier up by one
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                for (int a = 0; a < 16; a++) begin
                    for (int b = 0; b < 16; b++) begin
                        if ((retire[i] && a == 15) || (retire[j] && b == 15)) begin
                            earlier_kept[pair_index(i, j)][a][b] = 1'b0;
                        end else begin
                            earlier_kept[pair_index(i, j)][a][b] = earlier[pair_index(i, j)][a + int'(retire[i])][b + int'(retire[j])];
                        end
                    end
                end
            end
        end
    end

    // Place an arrival after every pending chip
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                for (int a = 0; a < 16; a++) begin
                    for (int b = 0; b < 16; b++) begin
                        if (arrive_accept[i] && pend_kept[i] == 5'(a)) begin
                            earlier_next[pair_index(i, j)][a][b] = 1'b0;
                        end else if (arrive_accept[j] && pend_kept[j] == 5'(b)) begin
                            earlier_next[pair_index(i, j)][a][b] = 1'b1;
                        end else begin
                            earlier_next[pair_index(i, j)][a][b] = earlier_kept[pair_index(i, j)][a][b];
                        end
                    end
                end
            end
        end
    end

    // Register the rule state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend <= '0;
            head_chip <= '0;
            g <= '0;
            earlier <= '0;
        end else begin
            pend <= pend_next;
            head_chip <= head_chip_next;
            g <= g_next;
            earlier <= earlier_next;
        end
    end

    // Register the read port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_csb1 <= '1;
            bank_addr1 <= '0;
            rd_valid <= '0;
            rd_carrier <= '0;
            rd_g <= '0;
            rd_bank <= '0;
            rd_retire <= '0;
            rd_window_end <= '0;
        end else begin
            bank_csb1 <= csb_next;
            bank_addr1 <= addr_next;
            rd_valid <= valid_next;
            rd_carrier <= carrier_next;
            rd_g <= g_out_next;
            rd_bank <= bank_next;
            rd_retire <= retire_next;
            rd_window_end <= window_end_next;
        end
    end

endmodule
