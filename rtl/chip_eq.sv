// Four-carrier chip equalizer

module chip_eq #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] s_axis_tdata,
    input  logic [2:0]  s_axis_tuser,
    input  logic        s_axis_tvalid,

    output logic [31:0] m_axis_tdata,
    output logic [5:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    input  logic        s_axil_aclk,
    input  logic        s_axil_aresetn,
    input  logic [11:0] s_axil_awaddr,
    input  logic [2:0]  s_axil_awprot,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic [2:0]  s_axil_arprot,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Refuse any lane count but eight
    // Stop elaboration on a missing module, because the bank map, overlap rule and latency hold for eight lanes only.
    if (LANES != 8) begin : g_lanes_unsupported
        chip_eq_supports_eight_lanes_only u_unsupported ();
    end

    logic                core_rst_n;

    logic                arrive_valid;
    logic [1:0]          arrive_carrier;
    logic [3:0]          pend_full;
    logic [7:0]          bank_csb0;
    logic [7:0]          bank_addr0;
    logic [31:0]         bank_din0;
    logic [7:0]          bank_csb1;
    logic [7:0][7:0]     bank_addr1;
    logic [7:0][31:0]    bank_dout1;
    logic [3:0][7:0]     input_drops;
    logic [3:0]          marker_clear;
    logic [3:0][8:0]     marker_end;
    logic [3:0]          marker_valid;
    logic [3:0]          gap_clear;
    logic [3:0][8:0]     gap_end;
    logic [3:0]          gap_valid;

    logic [1:0]          rd_valid;
    logic [1:0][1:0]     rd_carrier;
    logic [1:0][1:0]     rd_g;
    logic [1:0][2:0]     rd_bank;
    logic [1:0]          rd_retire;
    logic [1:0][8:0]     rd_window_end;

    logic [1:0][1:0]     select_carrier;
    logic [1:0][1:0]     select_step;
    logic [7:0][7:0]     lane_sample_i;
    logic [7:0][7:0]     lane_sample_q;
    logic [1:0]          lane_valid;
    logic [1:0][1:0]     lane_carrier;
    logic [1:0]          lane_retire;
    logic [1:0][8:0]     lane_window_end;
    logic [7:0][19:0]    product_ii;
    logic [7:0][19:0]    product_qq;
    logic [7:0][19:0]    product_iq;
    logic [7:0][19:0]    product_qi;

    logic [1:0]          eq_valid;
    logic [1:0][1:0]     eq_carrier;
    logic [1:0][11:0]    eq_i;
    logic [1:0][11:0]    eq_q;
    logic [1:0][8:0]     eq_window_end;

    logic [1:0]          chip_valid;
    logic [1:0][1:0]     chip_carrier;
    logic [1:0][12:0]    chip_i;
    logic [1:0][12:0]    chip_q;
    logic [1:0]          chip_frame;

    logic                symbol_valid;
    logic [1:0]          symbol_carrier;
    logic [3:0]          symbol_code;
    logic [15:0]         symbol_i;
    logic [15:0]         symbol_q;
    logic [4:0]          free_entries;
    logic [15:0]         symbol_drops;

    logic [3:0][8:0]     cfg_delay;
    logic [3:0][8:0]     cfg_delay_next;
    logic [3:0][3:0]     cfg_gain_shift;
    logic [3:0][17:0]    cfg_scramble_x;
    logic                coef_write;
    logic [1:0]          coef_carrier;
    logic [4:0]          coef_tap;
    logic [11:0]         coef_i;
    logic [11:0]         coef_q;

    // Leave the scan ports to the flow
    // Scan insertion stitches the chains and rewires scan_out.
    assign scan_out = 8'd0;

    // Mark the ignored inputs
    logic unused_inputs;
    assign unused_inputs = ^{scan_in, s_axil_awprot, s_axil_arprot, s_axil_wstrb, s_axil_wdata[31:28], s_axil_awaddr[1:0], s_axil_araddr[1:0]};

    // Synchronize the core reset
    reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_rst_n)
    );

    // Write samples into the banks
    sample_writer u_writer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .pend_full      (pend_full),
        .cfg_delay      (cfg_delay),
        .cfg_delay_next (cfg_delay_next),
        .arrive_valid   (arrive_valid),
        .arrive_carrier (arrive_carrier),
        .bank_csb0      (bank_csb0),
        .bank_addr0     (bank_addr0),
        .bank_din0      (bank_din0),
        .input_drops    (input_drops),
        .marker_clear   (marker_clear),
        .marker_end     (marker_end),
        .marker_valid   (marker_valid),
        .gap_clear      (gap_clear),
        .gap_end        (gap_end),
        .gap_valid      (gap_valid)
    );

    // Grant two reads a cycle
    bank_scheduler u_scheduler (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .arrive_valid   (arrive_valid),
        .arrive_carrier (arrive_carrier),
        .cfg_delay      (cfg_delay),
        .cfg_delay_next (cfg_delay_next),
        .pend_full      (pend_full),
        .bank_csb1      (bank_csb1),
        .bank_addr1     (bank_addr1),
        .rd_valid       (rd_valid),
        .rd_carrier     (rd_carrier),
        .rd_g           (rd_g),
        .rd_bank        (rd_bank),
        .rd_retire      (rd_retire),
        .rd_window_end  (rd_window_end)
    );

    // Hold the samples
    sram_bank u_bank_0 (
        .clk   (clk),
        .csb0  (bank_csb0[0]),
        .addr0 (bank_addr0),
        .din0  (bank_din0),
        .csb1  (bank_csb1[0]),
        .addr1 (bank_addr1[0]),
        .dout1 (bank_dout1[0])
    );

    sram_bank u_bank_1 (
        .clk   (clk),
        .csb0  (bank_csb0[1]),
        .addr0 (bank_addr0),
        .din0  (bank_din0),
        .csb1  (bank_csb1[1]),
        .addr1 (bank_addr1[1]),
        .dout1 (bank_dout1[1])
    );

    sram_bank u_bank_2 (
        .clk   (clk),
        .csb0  (bank_csb0[2]),
        .addr0 (bank_addr0),
        .din0  (bank_din0),
        .csb1  (bank_csb1[2]),
        .addr1 (bank_addr1[2]),
        .dout1 (bank_dout1[2])
    );

    sram_bank u_bank_3 (
        .clk   (clk),
        .csb0  (bank_csb0[3]),
        .addr0 (bank_addr0),
        .din0  (bank_din0),
        .csb1  (bank_csb1[3]),
        .addr1 (bank_addr1[3]),
        .dout1 (bank_dout1[3])
    );

    sram_bank u_bank_4 (
        .clk   (clk),
        .csb0  (bank_csb0[4]),
        .addr0 (bank_addr0),
        .din0  (bank_din0),
        .csb1  (bank_csb1[4]),
        .addr1 (bank_addr1[4]),
        .dout1 (bank_dout1[4])
    );

    sram_bank u_bank_5 (
        .clk   (clk),
        .csb0  (bank_csb0[5]),
        .addr0 (bank_addr0),
        .din0  (bank_din0),
        .csb1  (bank_csb1[5]),
        .addr1 (bank_addr1[5]),
        .dout1 (bank_dout1[5])
    );

    sram_bank u_bank_6 (
        .clk   (clk),
        .csb0  (bank_csb0[6]),
        .addr0 (bank_addr0),
        .din0  (bank_din0),
        .csb1  (bank_csb1[6]),
        .addr1 (bank_addr1[6]),
        .dout1 (bank_dout1[6])
    );

    sram_bank u_bank_7 (
        .clk   (clk),
        .csb0  (bank_csb0[7]),
        .addr0 (bank_addr0),
        .din0  (bank_din0),
        .csb1  (bank_csb1[7]),
        .addr1 (bank_addr1[7]),
        .dout1 (bank_dout1[7])
    );

    // Route the read data to the lanes
    read_crossbar u_crossbar (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .bank_dout1      (bank_dout1),
        .rd_valid        (rd_valid),
        .rd_carrier      (rd_carrier),
        .rd_g            (rd_g),
        .rd_bank         (rd_bank),
        .rd_retire       (rd_retire),
        .rd_window_end   (rd_window_end),
        .select_carrier  (select_carrier),
        .select_step     (select_step),
        .lane_sample_i   (lane_sample_i),
        .lane_sample_q   (lane_sample_q),
        .lane_valid      (lane_valid),
        .lane_carrier    (lane_carrier),
        .lane_retire     (lane_retire),
        .lane_window_end (lane_window_end)
    );

    // Multiply in the lanes
    // Lanes 0 to 3 form half 0 and lanes 4 to 7 form half 1.
    for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
        mac_lane #(
            .LANE (lane)
        ) u_mac (
            .clk            (clk),
            .scan_en        (scan_en),
            .coef_write     (coef_write),
            .coef_carrier   (coef_carrier),
            .coef_tap       (coef_tap),
            .coef_i         (coef_i),
            .coef_q         (coef_q),
            .select_carrier (select_carrier[lane / 4]),
            .select_step    (select_step[lane / 4]),
            .sample_i       (lane_sample_i[lane]),
            .sample_q       (lane_sample_q[lane]),
            .product_ii     (product_ii[lane]),
            .product_qq     (product_qq[lane]),
            .product_iq     (product_iq[lane]),
            .product_qi     (product_qi[lane])
        );
    end

    // Accumulate, round and saturate
    carrier_accumulator u_accumulator (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cfg_gain_shift  (cfg_gain_shift),
        .lane_valid      (lane_valid),
        .lane_carrier    (lane_carrier),
        .lane_retire     (lane_retire),
        .lane_window_end (lane_window_end),
        .product_ii      (product_ii),
        .product_qq      (product_qq),
        .product_iq      (product_iq),
        .product_qi      (product_qi),
        .eq_valid        (eq_valid),
        .eq_carrier      (eq_carrier),
        .eq_i            (eq_i),
        .eq_q            (eq_q),
        .eq_window_end   (eq_window_end)
    );

    // Remove the scrambling code
    descrambler u_descrambler (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cfg_scramble_x (cfg_scramble_x),
        .eq_valid       (eq_valid),
        .eq_carrier     (eq_carrier),
        .eq_i           (eq_i),
        .eq_q           (eq_q),
        .eq_window_end  (eq_window_end),
        .marker_end     (marker_end),
        .marker_valid   (marker_valid),
        .marker_clear   (marker_clear),
        .gap_end        (gap_end),
        .gap_valid      (gap_valid),
        .gap_clear      (gap_clear),
        .chip_valid     (chip_valid),
        .chip_carrier   (chip_carrier),
        .chip_i         (chip_i),
        .chip_q         (chip_q),
        .chip_frame     (chip_frame)
    );

    // Despread the symbols
    fht16 u_fht (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .chip_valid     (chip_valid),
        .chip_carrier   (chip_carrier),
        .chip_i         (chip_i),
        .chip_q         (chip_q),
        .chip_frame     (chip_frame),
        .free_entries   (free_entries),
        .symbol_valid   (symbol_valid),
        .symbol_carrier (symbol_carrier),
        .symbol_code    (symbol_code),
        .symbol_i       (symbol_i),
        .symbol_q       (symbol_q),
        .symbol_drops   (symbol_drops)
    );

    // Queue the symbol stream
    symbol_packer u_packer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .symbol_valid   (symbol_valid),
        .symbol_carrier (symbol_carrier),
        .symbol_code    (symbol_code),
        .symbol_i       (symbol_i),
        .symbol_q       (symbol_q),
        .free_entries   (free_entries),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready)
    );

    // Serve the register port
    axil_regs u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (s_axil_awaddr[11:2]),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata[27:0]),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr[11:2]),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .input_drops    (input_drops),
        .symbol_drops   (symbol_drops),
        .cfg_delay      (cfg_delay),
        .cfg_delay_next (cfg_delay_next),
        .cfg_gain_shift (cfg_gain_shift),
        .cfg_scramble_x (cfg_scramble_x),
        .coef_write     (coef_write),
        .coef_carrier   (coef_carrier),
        .coef_tap       (coef_tap),
        .coef_i         (coef_i),
        .coef_q         (coef_q)
    );

endmodule
