// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

    localparam real SHIFT_PERIOD = 50.0;
    localparam int  MAX_CYCLES = 1 << 16;

    logic       shift_clock;
    logic [7:0] scan_in;
    logic [7:0] scan_out;
    logic [7:0] pattern [MAX_CYCLES];
    int         cycles;
    string      pattern_file;

    logic [31:0] m_axis_tdata;
    logic [5:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;

    // Hold the design in shift mode, both clock ports on the shift clock
    chip_eq dut (
        .clk            (shift_clock),
        .rst_n          (1'b1),
        .s_axis_tdata   (32'd0),
        .s_axis_tuser   (3'd0),
        .s_axis_tvalid  (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b0),
        .s_axil_aclk    (shift_clock),
        .s_axil_aresetn (1'b1),
        .s_axil_awaddr  (12'd0),
        .s_axil_awprot  (3'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (12'd0),
        .s_axil_arprot  (3'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Rise at a quarter period, so that the first pattern bit is set up before it
    initial begin
        shift_clock = 1'b0;
        #(SHIFT_PERIOD / 4);
        forever begin
            shift_clock = 1'b1;
            #(SHIFT_PERIOD / 2);
            shift_clock = 1'b0;
            #(SHIFT_PERIOD / 2);
        end
    end

    // Shift the patterns through every chain
    // Bit k enters at edge k, and the outputs are sampled half a period after each edge.
    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "testbench: +patterns=FILE and +cycles=N are needed");
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "testbench: %0d cycles is more than %0d", cycles, MAX_CYCLES);
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        $display("testbench: shifting %0d cycles at %0.1f ns", cycles, SHIFT_PERIOD);
        scan_in = pattern[0];
        for (int k = 0; k < cycles; k++) begin
            @(negedge shift_clock);
            $display("SHIFT %0d %b", k, scan_out);
            if (k + 1 < cycles) begin
                scan_in = pattern[k + 1];
            end
            if (k % 500 == 499) begin
                $display("testbench: %0d cycles shifted", k + 1);
            end
        end
        $display("testbench: done");
        $finish;
    end

endmodule
