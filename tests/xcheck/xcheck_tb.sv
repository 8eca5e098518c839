// Four-state reset testbench
`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CORE_PERIOD = 13.0208;
    localparam int  RESET_CYCLES = 8;
    localparam int  WORDS_PER_CARRIER = 24;
    localparam int  TIMEOUT_CYCLES = 64;
    localparam int  OUTPUTS = 10;

    logic        clk;
    logic        rst_n;
    logic [31:0] s_axis_tdata;
    logic [2:0]  s_axis_tuser;
    logic        s_axis_tvalid;
    logic [31:0] m_axis_tdata;
    logic [5:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        s_axil_aclk;
    logic        s_axil_aresetn;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic [7:0]  scan_out;

    chip_eq dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awprot  (3'd0),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (4'hF),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arprot  (3'd0),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Run the core clock and the lite clock at half its rate
    // The lite clock toggles on every core rising edge, so its rising edges coincide with every second one.
    initial begin
        clk = 1'b0;
        s_axil_aclk = 1'b0;
    end

    always #(CORE_PERIOD / 2) clk = ~clk;

    always @(posedge clk) begin
        s_axil_aclk <= ~s_axil_aclk;
    end

    // Count core cycles
    int cycle = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Report one result
    int passed = 0;
    int failed = 0;

    task automatic record(input bit ok, input string text);
        if (ok) begin
            $display("PASS %s", text);
            passed++;
        end else begin
            $display("FAIL %s", text);
            failed++;
        end
    endtask

    // Watch the control outputs
    // Sample in the middle of each core cycle, when every register has settled.
    bit          checking = 1'b0;
    int          checked_cycles = 0;
    int          unknown_cycles [OUTPUTS];
    real         first_unknown [OUTPUTS];
    logic [OUTPUTS-1:0] unknown;
    string       output_names [OUTPUTS] = '{
        "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready", "s_axil_wready",
        "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"
    };

    // Start checking once the resets have acted
    // The SRAM models take the same time from the same plusarg.
    real check_from;
    initial begin
        foreach (unknown_cycles[i]) begin
            unknown_cycles[i] = 0;
        end
        if (!$value$plusargs("xcheck_from=%f", check_from)) begin
            $fatal(1, "testbench: +xcheck_from=<ns> is missing");
        end
        #(check_from);
        checking = 1'b1;
        $display("cycle %0d: checking the control outputs from %0.3f ns on", cycle, check_from);
    end

    always @(negedge clk) begin
        if (checking) begin
            unknown = {
                ^s_axil_rresp === 1'bx,
                ^s_axil_rvalid === 1'bx,
                ^s_axil_arready === 1'bx,
                ^s_axil_bresp === 1'bx,
                ^s_axil_bvalid === 1'bx,
                ^s_axil_wready === 1'bx,
                ^s_axil_awready === 1'bx,
                ^m_axis_tuser === 1'bx,
                ^m_axis_tlast === 1'bx,
                ^m_axis_tvalid === 1'bx
            };
            checked_cycles++;
            for (int i = 0; i < OUTPUTS; i++) begin
                if (unknown[i]) begin
                    if (unknown_cycles[i] == 0) begin
                        first_unknown[i] = $realtime;
                        $display("cycle %0d: %s is unknown", cycle, output_names[i]);
                    end
                    unknown_cycles[i]++;
                end
            end
        end
    end

    // Drive the sample stream
    // One word every five cycles in carrier order, the first word of each carrier marking a frame start.
    int words_sent = 0;

    task automatic send_samples();
        for (int word = 0; word < 4 * WORDS_PER_CARRIER; word++) begin
            @(negedge clk);
            s_axis_tvalid = 1'b1;
            s_axis_tdata = $urandom;
            s_axis_tuser = {word < 4, 2'(word % 4)};
            @(negedge clk);
            s_axis_tvalid = 1'b0;
            repeat (3) @(negedge clk);
            words_sent++;
        end
    endtask

    // Toggle the stream sink
    bit sink_running = 1'b0;
    int symbols_taken = 0;

    always @(negedge clk) begin
        if (sink_running) begin
            m_axis_tready = $urandom_range(0, 1);
        end
    end

    always @(posedge clk) begin
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            symbols_taken++;
        end
    end

    // Access the registers
    // Inputs change a quarter lite period after its rising edge, away from every clock edge.
    task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
        int waited;
        logic [1:0] response;
        @(posedge s_axil_aclk);
        #(CORE_PERIOD / 2);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < TIMEOUT_CYCLES);
        #(CORE_PERIOD / 2);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (s_axil_bvalid !== 1'b1 && waited < 2 * TIMEOUT_CYCLES);
        response = s_axil_bresp;
        #(CORE_PERIOD / 2);
        s_axil_bready = 1'b0;
        record(waited < 2 * TIMEOUT_CYCLES && response === expected,
            $sformatf("write 0x%03h = 0x%08h, response %b (expected %b)", address, data, response, expected));
    endtask

    task automatic lite_read(input logic [11:0] address, input logic [31:0] expected);
        int waited;
        logic [31:0] value;
        @(posedge s_axil_aclk);
        #(CORE_PERIOD / 2);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (s_axil_arready !== 1'b1 && waited < TIMEOUT_CYCLES);
        #(CORE_PERIOD / 2);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (s_axil_rvalid !== 1'b1 && waited < 2 * TIMEOUT_CYCLES);
        value = s_axil_rdata;
        #(CORE_PERIOD / 2);
        s_axil_rready = 1'b0;
        record(waited < 2 * TIMEOUT_CYCLES && value === expected,
            $sformatf("read 0x%03h = 0x%08h (expected 0x%08h)", address, value, expected));
    endtask

    task automatic configure();
        lite_write(12'h014, 32'h0002_0003, 2'b00);
        lite_write(12'h018, 32'h0000_01E9, 2'b10);
        lite_write(12'h024, 32'h0001_2345, 2'b00);
        lite_write(12'h400, 32'h0001_0400, 2'b00);
        lite_write(12'h5FC, 32'h0FFF_0801, 2'b00);
        lite_read(12'h014, 32'h0002_0003);
        lite_read(12'h018, 32'h0000_0000);
        lite_read(12'h024, 32'h0001_2345);
        lite_read(12'h028, 32'h0000_0001);
        lite_read(12'h400, 32'h0000_0000);
    endtask

    // Reset, then run traffic on both ports
    initial begin
        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 32'd0;
        s_axis_tuser = 3'd0;
        m_axis_tready = 1'b0;
        s_axil_awaddr = 12'd0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 32'd0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = 12'd0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;

        // Hold both resets with the clocks running
        $display("holding both resets for %0d core cycles", RESET_CYCLES);
        repeat (RESET_CYCLES) @(negedge clk);

        // Release both resets between lite edges
        @(posedge s_axil_aclk);
        @(negedge clk);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        $display("cycle %0d: resets released", cycle);
        repeat (8) @(negedge clk);

        // Run the registers, the stream and the sink together
        sink_running = 1'b1;
        fork
            configure();
            send_samples();
        join
        $display("cycle %0d: %0d words sent, draining", cycle, words_sent);

        // Let the last symbols leave
        repeat (400) @(negedge clk);

        // Report every output
        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_cycles[i] == 0) begin
                record(1'b1, $sformatf("%s known in %0d cycles", output_names[i], checked_cycles));
            end else begin
                record(1'b0, $sformatf("%s unknown in %0d of %0d cycles, first at %0.3f ns",
                    output_names[i], unknown_cycles[i], checked_cycles, first_unknown[i]));
            end
        end
        record(symbols_taken > 0, $sformatf("%0d symbol words taken from the stream", symbols_taken));
        $display("testbench: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
