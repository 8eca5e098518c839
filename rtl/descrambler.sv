// Downlink descrambler

module descrambler (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [3:0][17:0]     cfg_scramble_x,

    input  logic [1:0]           eq_valid,
    input  logic [1:0][1:0]      eq_carrier,
    input  logic [1:0][11:0]     eq_i,
    input  logic [1:0][11:0]     eq_q,
    input  logic [1:0][8:0]      eq_window_end,

    input  logic [3:0][8:0]      marker_end,
    input  logic [3:0]           marker_valid,
    output logic [3:0]           marker_clear,

    input  logic [3:0][8:0]      gap_end,
    input  logic [3:0]           gap_valid,
    output logic [3:0]           gap_clear,

    output logic [1:0]           chip_valid,
    output logic [1:0][1:0]      chip_carrier,
    output logic [1:0][12:0]     chip_i,
    output logic [1:0][12:0]     chip_q,
    output logic [1:0]           chip_frame
);

    localparam logic [17:0] X_RESET = 18'h00001;
    localparam logic [17:0] Y_START = 18'h3FFFF;

    logic [1:0]       restart;
    logic [1:0]       gap_reached;
    logic [1:0]       mute;
    logic [3:0]       take;
    logic [3:0]       take_second;
    logic [3:0]       frame;
    logic [3:0]       gap;
    logic [3:0]       muted;
    logic [3:0][17:0] x_state;
    logic [3:0][17:0] y_state;
    logic [3:0][17:0] x_used;
    logic [3:0][17:0] y_used;
    logic [3:0][1:0]  state_code;
    logic [3:0][1:0]  load_code;

    // Form the code bits of a running and of a restarted generator
    // Bit 0 is zI and bit 1 is zQ. With y all ones, zI of a restart is the inverse of x[0]
    // and the ten y taps of zQ cancel.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            state_code[k][0] = x_state[k][0] ^ y_state[k][0];
            state_code[k][1] = x_state[k][4] ^ x_state[k][6] ^ x_state[k][15]
                             ^ y_state[k][5] ^ y_state[k][6] ^ (^y_state[k][15:8]);
            load_code[k][0] = !cfg_scramble_x[k][0];
            load_code[k][1] = cfg_scramble_x[k][4] ^ cfg_scramble_x[k][6] ^ cfg_scramble_x[k][15];
        end
    end

    // Compare each slot with the marker and gap of its carrier
    // A frame start at the gap's own chip wins, and the carrier stays unmuted.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            restart[h] = marker_valid[eq_carrier[h]] && eq_window_end[h] == marker_end[eq_carrier[h]];
            gap_reached[h] = gap_valid[eq_carrier[h]] && eq_window_end[h] == gap_end[eq_carrier[h]];
            mute[h] = !restart[h] && (gap_reached[h] || muted[eq_carrier[h]]);
        end
    end

    // Restart the code at a frame marker
    // The two slots never carry the same carrier, because one carrier retires at most one chip a cycle.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            take_second[k] = eq_valid[1] && eq_carrier[1] == 2'(k);
            take[k] = take_second[k] || (eq_valid[0] && eq_carrier[0] == 2'(k));
            frame[k] = take[k] && (take_second[k] ? restart[1] : restart[0]);
            gap[k] = take[k] && (take_second[k] ? gap_reached[1] : gap_reached[0]);
            x_used[k] = frame[k] ? cfg_scramble_x[k] : x_state[k];
            y_used[k] = frame[k] ? Y_START : y_state[k];
        end
    end

    assign marker_clear = frame;
    assign gap_clear = gap;

    // Mute from a gap to the next frame start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            muted <= 4'd0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (frame[k]) begin
                    muted[k] <= 1'b0;
                end else if (gap[k]) begin
                    muted[k] <= 1'b1;
                end
            end
        end
    end

    // Step the generators
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                x_state[k] <= X_RESET;
                y_state[k] <= Y_START;
            end
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (take[k]) begin
                    x_state[k] <= {x_used[k][0] ^ x_used[k][7], x_used[k][17:1]};
                    y_state[k] <= {y_used[k][0] ^ y_used[k][5] ^ y_used[k][7] ^ y_used[k][10], y_used[k][17:1]};
                end
            end
        end
    end

    // Multiply each chip by the conjugate code
    // Form the four signed sums from the chip alone and let the late code bits pick one. Only the
    // negated sum can leave 13 bits (both parts at -2048 give 4096), and it saturates to 4095.
    for (genvar h = 0; h < 2; h++) begin : g_slot
        logic [1:0]  carrier;
        logic [1:0]  code;
        logic [12:0] value_i;
        logic [12:0] value_q;
        logic [12:0] plus_plus;
        logic [12:0] plus_minus;
        logic [12:0] minus_plus;
        logic [12:0] minus_minus;
        logic [13:0] minus_minus_wide;

        assign carrier = eq_carrier[h];
        assign code = restart[h] ? load_code[carrier] : state_code[carrier];
        assign value_i = 13'(signed'(eq_i[h]));
        assign value_q = 13'(signed'(eq_q[h]));
        assign plus_plus = value_i + value_q;
        assign plus_minus = value_i - value_q;
        assign minus_plus = value_q - value_i;
        assign minus_minus_wide = -14'(signed'(eq_i[h])) - 14'(signed'(eq_q[h]));
        assign minus_minus = minus_minus_wide[13] != minus_minus_wide[12] ? 13'h0FFF : minus_minus_wide[12:0];

        always_ff @(posedge clk) begin
            chip_carrier[h] <= carrier;
            chip_frame[h] <= restart[h];
            case (code)
                2'b00: begin
                    chip_i[h] <= plus_plus;
                    chip_q[h] <= minus_plus;
                end
                2'b01: begin
                    chip_i[h] <= minus_plus;
                    chip_q[h] <= minus_minus;
                end
                2'b10: begin
                    chip_i[h] <= plus_minus;
                    chip_q[h] <= plus_plus;
                end
                default: begin
                    chip_i[h] <= minus_minus;
                    chip_q[h] <= plus_minus;
                end
            endcase
        end
    end

    // Register the slot valid bits
    // Hold back every muted chip. fht16 then never completes a symbol that holds one, and the frame
    // start that ends the mute discards the partly collected symbol as usual.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_valid <= 2'd0;
        end else begin
            chip_valid <= eq_valid & ~mute;
        end
    end

endmodule
