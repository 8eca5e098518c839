// MAC lane

module mac_lane #(
    parameter int unsigned LANE = 0
) (
    input  logic              clk,
    input  logic              scan_en,

    input  logic              coef_write,
    input  logic [1:0]        coef_carrier,
    input  logic [4:0]        coef_tap,
    input  logic [11:0]       coef_i,
    input  logic [11:0]       coef_q,

    input  logic [1:0]        select_carrier,
    input  logic [1:0]        select_step,
    input  logic [7:0]        sample_i,
    input  logic [7:0]        sample_q,

    output logic [19:0]       product_ii,
    output logic [19:0]       product_qq,
    output logic [19:0]       product_iq,
    output logic [19:0]       product_qi
);

    logic [15:0][11:0]  coef_table_i;
    logic [15:0][11:0]  coef_table_q;
    logic signed [11:0] weight_i;
    logic signed [11:0] weight_q;
    logic signed [7:0]  signed_i;
    logic signed [7:0]  signed_q;

    // Hold the coefficients
    // Tap t belongs to lane {t[4], t[1:0]} at step t[3:2].
    for (genvar r = 0; r < 16; r++) begin : g_coef
        logic        coef_load;
        logic        coef_clk;
        logic [11:0] stored_i;
        logic [11:0] stored_q;

        assign coef_load = coef_write
                         & ({coef_tap[4], coef_tap[1:0]} == 3'(LANE))
                         & ({coef_carrier, coef_tap[3:2]} == 4'(r));

        clock_gate u_coef_gate (
            .clk         (clk),
            .enable      (coef_load),
            .test_enable (scan_en),
            .gated_clk   (coef_clk)
        );

        always_ff @(posedge coef_clk) begin
            stored_i <= coef_i;
            stored_q <= coef_q;
        end

        assign coef_table_i[r] = stored_i;
        assign coef_table_q[r] = stored_q;
    end

    // Select the weight
    // The weight is registered beside the sample so that the multiply has the whole next cycle.
    always_ff @(posedge clk) begin
        weight_i <= coef_table_i[{select_carrier, select_step}];
        weight_q <= coef_table_q[{select_carrier, select_step}];
    end

    // Multiply
    // The four real products are summed per half downstream, which keeps this cycle to one multiply.
    assign signed_i = sample_i;
    assign signed_q = sample_q;

    always_ff @(posedge clk) begin
        product_ii <= signed_i * weight_i;
        product_qq <= signed_q * weight_q;
        product_iq <= signed_i * weight_q;
        product_qi <= signed_q * weight_i;
    end

endmodule
