// Carrier accumulator

module carrier_accumulator (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [3:0][3:0]      cfg_gain_shift,

    input  logic [1:0]           lane_valid,
    input  logic [1:0][1:0]      lane_carrier,
    input  logic [1:0]           lane_retire,
    input  logic [1:0][8:0]      lane_window_end,

    input  logic [7:0][19:0]     product_ii,
    input  logic [7:0][19:0]     product_qq,
    input  logic [7:0][19:0]     product_iq,
    input  logic [7:0][19:0]     product_qi,

    output logic [1:0]           eq_valid,
    output logic [1:0][1:0]      eq_carrier,
    output logic [1:0][11:0]     eq_i,
    output logic [1:0][11:0]     eq_q,
    output logic [1:0][8:0]      eq_window_end
);

    logic [1:0]            product_valid;
    logic [1:0][1:0]       product_carrier;
    logic [1:0]            product_retire;
    logic [1:0][8:0]       product_window_end;

    logic [1:0]            sum_valid;
    logic [1:0][1:0]       sum_carrier;
    logic [1:0]            sum_retire;
    logic [1:0][8:0]       sum_window_end;
    logic [1:0][22:0]      half_sum_i;
    logic [1:0][22:0]      half_sum_q;

    logic [3:0][25:0]      total_i;
    logic [3:0][25:0]      total_q;

    logic [1:0]            finish_valid;
    logic [1:0][1:0]       finish_carrier;
    logic [1:0][8:0]       finish_window_end;

    // Delay the read information
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 2'd0;
            product_retire <= 2'd0;
            sum_valid <= 2'd0;
            sum_retire <= 2'd0;
            finish_valid <= 2'd0;
        end else begin
            product_valid <= lane_valid;
            product_retire <= lane_retire;
            sum_valid <= product_valid;
            sum_retire <= product_retire;
            finish_valid <= sum_valid & sum_retire;
        end
    end

    always_ff @(posedge clk) begin
        product_carrier <= lane_carrier;
        product_window_end <= lane_window_end;
        sum_carrier <= product_carrier;
        sum_window_end <= product_window_end;
        finish_carrier <= sum_carrier;
        finish_window_end <= sum_window_end;
    end

    // Sum the eight products of each half
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic [22:0] sum_i;
        logic [22:0] sum_q;

        always_ff @(posedge clk) begin
            sum_i <= 23'(signed'(product_ii[4 * h + 0]))
                   - 23'(signed'(product_qq[4 * h + 0]))
                   + 23'(signed'(product_ii[4 * h + 1]))
                   - 23'(signed'(product_qq[4 * h + 1]))
                   + 23'(signed'(product_ii[4 * h + 2]))
                   - 23'(signed'(product_qq[4 * h + 2]))
                   + 23'(signed'(product_ii[4 * h + 3]))
                   - 23'(signed'(product_qq[4 * h + 3]));
            sum_q <= 23'(signed'(product_iq[4 * h + 0]))
                   + 23'(signed'(product_qi[4 * h + 0]))
                   + 23'(signed'(product_iq[4 * h + 1]))
                   + 23'(signed'(product_qi[4 * h + 1]))
                   + 23'(signed'(product_iq[4 * h + 2]))
                   + 23'(signed'(product_qi[4 * h + 2]))
                   + 23'(signed'(product_iq[4 * h + 3]))
                   + 23'(signed'(product_qi[4 * h + 3]));
        end

        assign half_sum_i[h] = sum_i;
        assign half_sum_q[h] = sum_q;
    end

    // Accumulate both halves per carrier
    // The running total restarts from zero in the cycle in which the previous chip is read out.
    for (genvar k = 0; k < 4; k++) begin : g_carrier
        logic        first_hit;
        logic        second_hit;
        logic        clear;
        logic        open;
        logic        keep;
        logic        total_clk;
        logic [25:0] stored_i;
        logic [25:0] stored_q;

        assign first_hit = sum_valid[0] && sum_carrier[0] == 2'(k);
        assign second_hit = sum_valid[1] && sum_carrier[1] == 2'(k);
        assign clear = (finish_valid[0] && finish_carrier[0] == 2'(k))
                     | (finish_valid[1] && finish_carrier[1] == 2'(k));
        assign keep = open & ~clear;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                open <= 1'b0;
            end else begin
                open <= keep | first_hit | second_hit;
            end
        end

        clock_gate u_total_gate (
            .clk         (clk),
            .enable      (first_hit | second_hit),
            .test_enable (scan_en),
            .gated_clk   (total_clk)
        );

        always_ff @(posedge total_clk) begin
            stored_i <= (keep ? stored_i : 26'd0)
                      + (first_hit ? 26'(signed'(half_sum_i[0])) : 26'd0)
                      + (second_hit ? 26'(signed'(half_sum_i[1])) : 26'd0);
            stored_q <= (keep ? stored_q : 26'd0)
                      + (first_hit ? 26'(signed'(half_sum_q[0])) : 26'd0)
                      + (second_hit ? 26'(signed'(half_sum_q[1])) : 26'd0);
        end

        assign total_i[k] = stored_i;
        assign total_q[k] = stored_q;
    end

    // Round and saturate
    // Shifting first and adding the last bit shifted out equals adding half an output step before the shift.
    function automatic logic [11:0] round_chip(
        input logic [25:0] total,
        input logic [3:0]  shift
    );
        logic [15:0]        extended;
        logic signed [25:0] scaled;
        logic               half_bit;
        logic               in_range;

        extended = {total[14:0], 1'b0};
        scaled = signed'(total) >>> shift;
        half_bit = extended[shift];
        in_range = (scaled[25:11] == 15'h0000) || (scaled[25:11] == 15'h7FFF);
        if (!in_range) begin
            return scaled[25] ? 12'h800 : 12'h7FF;
        end
        if (scaled[11:0] == 12'h7FF) begin
            return 12'h7FF;
        end
        return scaled[11:0] + 12'(half_bit);
    endfunction

    // Register each finished chip
    for (genvar h = 0; h < 2; h++) begin : g_slot
        logic [1:0]  carrier;
        logic [3:0]  shift;
        logic        output_clk;
        logic [1:0]  stored_carrier;
        logic [8:0]  stored_window_end;
        logic [11:0] stored_i;
        logic [11:0] stored_q;

        assign carrier = finish_carrier[h];
        assign shift = cfg_gain_shift[carrier];

        clock_gate u_output_gate (
            .clk         (clk),
            .enable      (finish_valid[h]),
            .test_enable (scan_en),
            .gated_clk   (output_clk)
        );

        always_ff @(posedge output_clk) begin
            stored_carrier <= carrier;
            stored_window_end <= finish_window_end[h];
            stored_i <= round_chip(total_i[carrier], shift);
            stored_q <= round_chip(total_q[carrier], shift);
        end

        assign eq_carrier[h] = stored_carrier;
        assign eq_window_end[h] = stored_window_end;
        assign eq_i[h] = stored_i;
        assign eq_q[h] = stored_q;
    end

    // Flag the finished chips
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_valid <= 2'd0;
        end else begin
            eq_valid <= finish_valid;
        end
    end

endmodule
