// Read crossbar

module read_crossbar (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [7:0][31:0]     bank_dout1,

    input  logic [1:0]           rd_valid,
    input  logic [1:0][1:0]      rd_carrier,
    input  logic [1:0][1:0]      rd_g,
    input  logic [1:0][2:0]      rd_bank,
    input  logic [1:0]           rd_retire,
    input  logic [1:0][8:0]      rd_window_end,

    output logic [1:0][1:0]      select_carrier,
    output logic [1:0][1:0]      select_step,

    output logic [7:0][7:0]      lane_sample_i,
    output logic [7:0][7:0]      lane_sample_q,
    output logic [1:0]           lane_valid,
    output logic [1:0][1:0]      lane_carrier,
    output logic [1:0]           lane_retire,
    output logic [1:0][8:0]      lane_window_end
);

    logic [1:0]       macro_valid;
    logic [1:0][1:0]  macro_carrier;
    logic [1:0][1:0]  macro_step;
    logic [1:0][2:0]  macro_bank;
    logic [1:0]       macro_retire;
    logic [1:0][8:0]  macro_window_end;

    logic [1:0]       capture_valid;
    logic [1:0][1:0]  capture_carrier;
    logic [1:0][1:0]  capture_step;
    logic [1:0][2:0]  capture_bank;
    logic [1:0]       capture_retire;
    logic [1:0][8:0]  capture_window_end;

    logic [7:0]       bank_read;
    logic [7:0][31:0] read_data;

    // Delay the read information
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_valid <= 2'd0;
            macro_retire <= 2'd0;
            capture_valid <= 2'd0;
            capture_retire <= 2'd0;
            lane_valid <= 2'd0;
            lane_retire <= 2'd0;
        end else begin
            macro_valid <= rd_valid;
            macro_retire <= rd_retire;
            capture_valid <= macro_valid;
            capture_retire <= macro_retire;
            lane_valid <= capture_valid;
            lane_retire <= capture_retire;
        end
    end

    always_ff @(posedge clk) begin
        macro_carrier <= rd_carrier;
        macro_step <= rd_g;
        macro_bank <= rd_bank;
        macro_window_end <= rd_window_end;
        capture_carrier <= macro_carrier;
        capture_step <= macro_step;
        capture_bank <= macro_bank;
        capture_window_end <= macro_window_end;
        lane_carrier <= capture_carrier;
        lane_window_end <= capture_window_end;
    end

    // Capture read data
    // Keep logic out of this path because dout1 settles only after the falling edge.
    for (genvar b = 0; b < 8; b++) begin : g_capture
        logic        capture_clk;
        logic [31:0] captured;

        assign bank_read[b] = (macro_valid[0] && (macro_bank[0] == 3'(b) || macro_bank[0] + 3'd1 == 3'(b)))
                            | (macro_valid[1] && (macro_bank[1] == 3'(b) || macro_bank[1] + 3'd1 == 3'(b)));

        clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (bank_read[b]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            captured <= bank_dout1[b];
        end

        assign read_data[b] = captured;
    end

    // Pass the weight selection one cycle ahead
    assign select_carrier = capture_carrier;
    assign select_step = capture_step;

    // Select the bank pair of each half
    // Lanes 0 to 3 of a half take samples 0 and 1 of the first chip, then of the second.
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic [31:0] first_word;
        logic [31:0] second_word;
        logic [31:0] first_sample;
        logic [31:0] second_sample;

        assign first_word = read_data[capture_bank[h]];
        assign second_word = read_data[capture_bank[h] + 3'd1];

        always_ff @(posedge clk) begin
            first_sample <= first_word;
            second_sample <= second_word;
        end

        assign lane_sample_i[4 * h + 0] = first_sample[7:0];
        assign lane_sample_q[4 * h + 0] = first_sample[15:8];
        assign lane_sample_i[4 * h + 1] = first_sample[23:16];
        assign lane_sample_q[4 * h + 1] = first_sample[31:24];
        assign lane_sample_i[4 * h + 2] = second_sample[7:0];
        assign lane_sample_q[4 * h + 2] = second_sample[15:8];
        assign lane_sample_i[4 * h + 3] = second_sample[23:16];
        assign lane_sample_q[4 * h + 3] = second_sample[31:24];
    end

endmodule
