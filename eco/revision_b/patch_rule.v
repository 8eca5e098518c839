// The grants of revision B's rule while anchor_first holds
//
// Written from eco/revision_b/bank_scheduler.patch on rtl/bank_scheduler.sv. While
// anchor_first holds, carrier 0 takes the first grant: (0, 0) if it requests half 0,
// else (0, 1). The second grant keeps the base rule: on the other half, the oldest
// carrier by the age order (older_pair) among those whose request there does not
// overlap the first grant. eco/revision_b/plan.py puts these grants on the base
// netlist's grant nets while anchor_first holds and leaves the base grants otherwise.
//
// With ECO_ANCHOR_SWAPPED defined, anchor is the inverse of anchor_first: the wrong
// edit that the proof must reject.

module eco_b_rule (
    input  logic [4:0]       pend0,
    input  logic [3:0]       active,
    input  logic [23:0]      step,
    input  logic [5:0]       older_pair,
    input  logic [47:0]      cross_distance,
    output logic             anchor,
    output logic [1:0]       first0,
    output logic [3:0][1:0]  grant
);

    function automatic int pair_index(int first, int second);
        return first * (7 - first) / 2 + second - first - 1;
    endfunction

    logic [3:0][1:0] request;
    logic [3:0][3:0] older;
    logic [3:0][3:0] overlap;
    logic [1:0][3:0] eligible;
    logic [1:0][3:0] pick;
    logic            anchor_first;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int h = 0; h < 2; h++) begin
                request[k][h] = active[k] && !step[6 * k + 3 * h + 2];
            end
        end
        older = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                older[i][j] = older_pair[pair_index(i, j)];
                older[j][i] = !older_pair[pair_index(i, j)];
            end
        end
        for (int low = 0; low < 4; low++) begin
            for (int high = 0; high < 4; high++) begin
                case (cross_distance[3 * (4 * low + high) +: 3])
                    3'd7, 3'd0, 3'd1: overlap[low][high] = 1'b1;
                    default: overlap[low][high] = 1'b0;
                endcase
            end
        end

        anchor_first = pend0 >= 5'd3 && request[0] != '0;
`ifdef ECO_ANCHOR_SWAPPED
        anchor = !anchor_first;
`else
        anchor = anchor_first;
`endif

        // First grant of carrier 0, on half 0 when it requests it
        first0[0] = request[0][0];
        first0[1] = !request[0][0];

        // Second grant with carrier 0 first: eligible[h] are the requests on the other
        // half of a first grant on half h, as the base rule's eligible[0][h]
        for (int k = 0; k < 4; k++) begin
            eligible[0][k] = request[k][1] && !overlap[0][k];
            eligible[1][k] = request[k][0] && !overlap[k][0];
        end
        for (int h = 0; h < 2; h++) begin
            for (int k = 0; k < 4; k++) begin
                pick[h][k] = eligible[h][k];
                for (int j = 0; j < 4; j++) begin
                    if (j != k) begin
                        pick[h][k] = pick[h][k] && (!eligible[h][j] || older[k][j]);
                    end
                end
            end
        end
        for (int k = 0; k < 4; k++) begin
            grant[k][1] = (first0[0] && pick[0][k]) || (k == 0 && first0[1]);
            grant[k][0] = (first0[1] && pick[1][k]) || (k == 0 && first0[0]);
        end
    end

endmodule
