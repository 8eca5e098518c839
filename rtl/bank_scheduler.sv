// Bank read scheduler

module bank_scheduler (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 arrive_valid,
    input  logic [1:0]           arrive_carrier,
    input  logic [3:0][8:0]      cfg_delay,
    input  logic [3:0][8:0]      cfg_delay_next,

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

    // Number carrier pairs i < j as 01 02 03 12 13 23
    function automatic int pair_index(int first, int second);
        return first * (7 - first) / 2 + second - first - 1;
    endfunction

    // Give bits 8:3 of the chip after this one
    function automatic logic [8:3] row_after(logic [8:0] chip);
        return chip[8:3] + 6'(chip[2:0] == 3'd7);
    endfunction

    // Carrier state
    logic [3:0][4:0]      pend;
    logic [3:0]           active;
    logic [3:0][8:0]      head_chip;
    logic [3:0][1:0][2:0] step;

    // First window chip of the next read of each half before the delay is taken
    // off (head_chip - 15 + 8h + 2 * step). It is kept in flops to keep the carry
    // chain out of the loop.
    logic [3:0][1:0][8:0] read_base;

    // The same chip with the delay taken off, and bits 8:3 of the chip after it.
    // They are loaded with the next delay, so that the grant only selects among
    // values made a cycle ahead and no subtraction lies between the grant and the
    // bank address registers.
    logic [3:0][1:0][8:0] low_chip;
    logic [3:0][1:0][8:3] high_chip;

    // Bank of the next half 1 read of carrier high less the bank of the next
    // half 0 read of carrier low, after the delays. An overlap is then a decode
    // of these three bits.
    logic [3:0][3:0][2:0] cross_distance;

    // ahead[p][a] counts the chips of the higher carrier of pair p that arrived
    // before pending chip a of the lower carrier. Entries at a >= pend stay zero.
    logic [5:0][15:0][4:0] ahead;

    // older_pair[p] is set when the lower carrier of pair p has the older first
    // chip (ahead[p][0] == 0). It has its own flop to keep a compare out of the loop.
    logic [5:0]           older_pair;

    logic [3:0][1:0]      request;
    logic [3:0][1:0]      last_read;
    logic [3:0][3:0]      older;

    // Keep the oldest-carrier net by name through synthesis
    // Revision B rewires its loads on the routed design, so it must survive as a net.
    (* keep *)
    logic [3:0]           oldest;
    logic [3:0][1:0]      first_grant;

    logic [3:0][8:0]      window_end;
    logic [3:0][3:0]      cross_overlap;

    logic [3:0][1:0][3:0] eligible;
    logic [3:0][1:0][3:0] second_pick;
    logic [3:0][1:0]      second_grant;
    logic [3:0][1:0]      grant;
    logic [3:0]           retire;

    logic [3:0]           arrive_accept;
    logic [3:0][4:0]      pend_kept;
    logic [5:0][15:0][4:0] ahead_next;
    logic [5:0]           older_next;
    logic [3:0][8:0]      restart_chip;
    logic [3:0][1:0][8:0] low_hold;
    logic [3:0][1:0][8:0] low_advance;
    logic [3:0][1:0][8:0] low_restart;
    logic [3:0][1:0][8:0] low_next;
    logic [3:0][1:0][8:3] high_next;
    logic [3:0][3:0][2:0] cross_distance_next;

    logic [7:0]           bank_select;
    logic [7:0][7:0]      bank_address;

    logic [1:0]           half_valid;
    logic [1:0][1:0]      half_carrier;
    logic [1:0][1:0]      half_step;
    logic [1:0][2:0]      half_bank;
    logic [1:0]           half_retire;
    logic [1:0][8:0]      half_window_end;

    // Decode requests
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            pend_full[k] = pend[k] == 5'd16;
            for (int h = 0; h < 2; h++) begin
                request[k][h] = active[k] && !step[k][h][2];
                last_read[k][h] = step[k][h] == 3'd3 && step[k][1 - h] == 3'd4;
            end
        end
    end

    // Expand the age order
    always_comb begin
        older = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                older[i][j] = older_pair[pair_index(i, j)];
                older[j][i] = !older_pair[pair_index(i, j)];
            end
        end
    end

    // Grant the oldest carrier first
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            oldest[k] = active[k];
            for (int j = 0; j < 4; j++) begin
                if (j != k) begin
                    oldest[k] = oldest[k] && (!active[j] || older[k][j]);
                end
            end
            first_grant[k][0] = oldest[k] && request[k][0];
            first_grant[k][1] = oldest[k] && !request[k][0];
        end
    end

    // Find the window ends
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            window_end[k] = head_chip[k] - cfg_delay[k];
        end
    end

    // Find cross-half overlaps
    always_comb begin
        for (int low = 0; low < 4; low++) begin
            for (int high = 0; high < 4; high++) begin
                case (cross_distance[low][high])
                    3'd7, 3'd0, 3'd1: cross_overlap[low][high] = 1'b1;
                    default: cross_overlap[low][high] = 1'b0;
                endcase
            end
        end
    end

    // Speculate the second grant
    always_comb begin
        for (int first = 0; first < 4; first++) begin
            for (int k = 0; k < 4; k++) begin
                eligible[first][0][k] = request[k][1] && !cross_overlap[first][k];
                eligible[first][1][k] = request[k][0] && !cross_overlap[k][first];
            end
            for (int h = 0; h < 2; h++) begin
                for (int k = 0; k < 4; k++) begin
                    second_pick[first][h][k] = eligible[first][h][k];
                    for (int j = 0; j < 4; j++) begin
                        if (j != k) begin
                            second_pick[first][h][k] = second_pick[first][h][k] && (!eligible[first][h][j] || older[k][j]);
                        end
                    end
                end
            end
        end
    end

    // Select the second grant
    always_comb begin
        second_grant = '0;
        for (int first = 0; first < 4; first++) begin
            for (int k = 0; k < 4; k++) begin
                second_grant[k][1] = second_grant[k][1] || (first_grant[first][0] && second_pick[first][0][k]);
                second_grant[k][0] = second_grant[k][0] || (first_grant[first][1] && second_pick[first][1][k]);
            end
        end
        grant = first_grant | second_grant;
        for (int k = 0; k < 4; k++) begin
            retire[k] = (grant[k][0] && last_read[k][0]) || (grant[k][1] && last_read[k][1]);
        end
    end

    // Accept arrivals unless full
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            arrive_accept[k] = arrive_valid && arrive_carrier == 2'(k) && !pend_full[k];
            pend_kept[k] = pend[k] - {4'd0, retire[k]};
        end
    end

    // Update the arrival order
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                for (int a = 0; a < 16; a++) begin
                    if (!retire[i]) begin
                        ahead_next[pair_index(i, j)][a] = ahead[pair_index(i, j)][a];
                    end else if (a < 15) begin
                        ahead_next[pair_index(i, j)][a] = ahead[pair_index(i, j)][a + 1];
                    end else begin
                        ahead_next[pair_index(i, j)][a] = 5'd0;
                    end
                    if (retire[j] && ahead_next[pair_index(i, j)][a] != 5'd0) begin
                        ahead_next[pair_index(i, j)][a] = ahead_next[pair_index(i, j)][a] - 5'd1;
                    end
                    if (arrive_accept[i] && pend_kept[i] == 5'(a)) begin
                        ahead_next[pair_index(i, j)][a] = pend_kept[j];
                    end
                end
            end
        end
    end

    // Compare next first chips
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                if (arrive_accept[i] && pend_kept[i] == 5'd0) begin
                    older_next[pair_index(i, j)] = pend_kept[j] == 5'd0;
                end else if (retire[i]) begin
                    older_next[pair_index(i, j)] = ahead[pair_index(i, j)][1] == 5'd0 || (retire[j] && ahead[pair_index(i, j)][1] == 5'd1);
                end else begin
                    older_next[pair_index(i, j)] = ahead[pair_index(i, j)][0] == 5'd0 || (retire[j] && ahead[pair_index(i, j)][0] == 5'd1);
                end
            end
        end
    end

    // Prepare the window chips at the next delay
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            restart_chip[k] = head_chip[k] - 9'd14 - cfg_delay_next[k];
            for (int h = 0; h < 2; h++) begin
                low_hold[k][h] = read_base[k][h] - cfg_delay_next[k];
                low_advance[k][h] = low_hold[k][h] + 9'd2;
                low_restart[k][h] = restart_chip[k] + 9'(8 * h);
            end
        end
    end

    // Select the next window chips
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int h = 0; h < 2; h++) begin
                if (retire[k]) begin
                    low_next[k][h] = low_restart[k][h];
                    high_next[k][h] = row_after(low_restart[k][h]);
                end else if (grant[k][h]) begin
                    low_next[k][h] = low_advance[k][h];
                    high_next[k][h] = row_after(low_advance[k][h]);
                end else begin
                    low_next[k][h] = low_hold[k][h];
                    high_next[k][h] = row_after(low_hold[k][h]);
                end
            end
        end
    end

    // Advance the bank distances
    always_comb begin
        for (int low = 0; low < 4; low++) begin
            for (int high = 0; high < 4; high++) begin
                cross_distance_next[low][high] = low_next[high][1][2:0] - low_next[low][0][2:0];
            end
        end
    end

    // Route grants to bank pins
    always_comb begin
        bank_select = '0;
        bank_address = '0;
        for (int n = 0; n < 8; n++) begin
            for (int k = 0; k < 4; k++) begin
                for (int h = 0; h < 2; h++) begin
                    if (grant[k][h] && low_chip[k][h][2:0] == 3'(n)) begin
                        bank_select[n] = 1'b1;
                        bank_address[n] = bank_address[n] | {2'(k), low_chip[k][h][8:3]};
                    end
                    if (grant[k][h] && 3'(low_chip[k][h][2:0] + 3'd1) == 3'(n)) begin
                        bank_select[n] = 1'b1;
                        bank_address[n] = bank_address[n] | {2'(k), high_chip[k][h]};
                    end
                end
            end
        end
    end

    // Describe each half read
    always_comb begin
        half_valid = '0;
        half_carrier = '0;
        half_step = '0;
        half_bank = '0;
        half_retire = '0;
        half_window_end = '0;
        for (int h = 0; h < 2; h++) begin
            for (int k = 0; k < 4; k++) begin
                if (grant[k][h]) begin
                    half_valid[h] = 1'b1;
                    half_carrier[h] = half_carrier[h] | 2'(k);
                    half_step[h] = half_step[h] | step[k][h][1:0];
                    half_bank[h] = half_bank[h] | low_chip[k][h][2:0];
                    half_retire[h] = half_retire[h] | last_read[k][h];
                    half_window_end[h] = half_window_end[h] | window_end[k];
                end
            end
        end
    end

    // Advance carrier state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend <= '0;
            active <= '0;
            head_chip <= '0;
            step <= '0;
            for (int k = 0; k < 4; k++) begin
                read_base[k][0] <= 9'd497;
                read_base[k][1] <= 9'd505;
            end
        end else begin
            for (int k = 0; k < 4; k++) begin
                pend[k] <= pend_kept[k] + {4'd0, arrive_accept[k]};
                active[k] <= arrive_accept[k] || pend[k] > 5'd1 || (active[k] && !retire[k]);
                head_chip[k] <= head_chip[k] + {8'd0, retire[k]};
                for (int h = 0; h < 2; h++) begin
                    if (retire[k]) begin
                        step[k][h] <= 3'd0;
                        read_base[k][h] <= head_chip[k] - 9'd14 + 9'(8 * h);
                    end else if (grant[k][h]) begin
                        step[k][h] <= step[k][h] + 3'd1;
                        read_base[k][h] <= read_base[k][h] + 9'd2;
                    end
                end
            end
        end
    end

    // Track the arrival order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= '0;
            older_pair <= '1;
        end else begin
            ahead <= ahead_next;
            older_pair <= older_next;
        end
    end

    // Track the window chips and bank distances
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                low_chip[k][0] <= 9'd497;
                low_chip[k][1] <= 9'd505;
                high_chip[k][0] <= row_after(9'd497);
                high_chip[k][1] <= row_after(9'd505);
            end
            cross_distance <= '0;
        end else begin
            low_chip <= low_next;
            high_chip <= high_next;
            cross_distance <= cross_distance_next;
        end
    end

    // Register the bank read port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_csb1 <= '1;
            bank_addr1 <= '0;
        end else begin
            for (int n = 0; n < 8; n++) begin
                bank_csb1[n] <= !bank_select[n];
                if (bank_select[n]) begin
                    bank_addr1[n] <= bank_address[n];
                end
            end
        end
    end

    // Register the read of each half. Without a grant only rd_valid and rd_retire
    // clear, and the other fields hold.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= '0;
            rd_carrier <= '0;
            rd_g <= '0;
            rd_bank <= '0;
            rd_retire <= '0;
            rd_window_end <= '0;
        end else begin
            rd_valid <= half_valid;
            rd_retire <= half_retire;
            for (int h = 0; h < 2; h++) begin
                if (half_valid[h]) begin
                    rd_carrier[h] <= half_carrier[h];
                    rd_g[h] <= half_step[h];
                    rd_bank[h] <= half_bank[h];
                    rd_window_end[h] <= half_window_end[h];
                end
            end
        end
    end

endmodule
