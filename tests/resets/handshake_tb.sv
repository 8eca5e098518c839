// Handshakes across a core reset with a late block clock

`timescale 1ns/1ps

// The parent's master and reset driver are clocked at the block's pins, and every register of the block
// one insertion delay later. The RTL itself has no delay, and rst_n reaches every register at once.
module handshake_tb;

    localparam real PERIOD = 13.0208;
    localparam real LITE_PERIOD = 2.0 * PERIOD;
    localparam real INSERTION = 3.6;
    localparam real LAUNCH = 5.0;
    localparam int  RESET_CYCLES = 20;
    localparam int  PATIENCE = RESET_CYCLES + 16;
    localparam int  SETTLE = 24;

    // Parent clocks at the pins
    logic pin_clk = 1'b0;
    logic pin_aclk = 1'b0;

    // Block clocks at its registers
    logic clk = 1'b0;
    logic s_axil_aclk = 1'b0;

    logic rst_n = 1'b0;
    logic s_axil_aresetn = 1'b0;

    // Ports
    logic [31:0] m_axis_tdata;
    logic [5:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic [11:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic [11:0] s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic [7:0]  scan_out;

    chip_eq dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis_tdata   (32'd0),
        .s_axis_tuser   (3'd0),
        .s_axis_tvalid  (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b1),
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
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arprot  (3'd0),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Run the parent clocks
    always begin
        #(PERIOD / 2.0);
        pin_clk = 1'b1;
        pin_aclk = !pin_aclk;
        #(PERIOD / 2.0);
        pin_clk = 1'b0;
    end

    // Run the block clocks one insertion delay later
    initial begin
        #(INSERTION);
        forever begin
            #(PERIOD / 2.0);
            clk = 1'b1;
            s_axil_aclk = !s_axil_aclk;
            #(PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    int    errors = 0;
    int    case_errors = 0;
    string context_name = "start";

    task automatic error(input string message);
        errors++;
        case_errors++;
        $display("FAIL [%0.3f ns] %s: %s", $realtime, context_name, message);
    endtask

    // Handshakes and responses seen at the parent
    int write_waiting = 0;
    int read_waiting = 0;
    int write_handshakes = 0;
    int read_handshakes = 0;
    int write_responses = 0;
    int read_responses = 0;

    // Match responses to handshakes at each parent edge
    // A response is judged before the handshake of the same edge, since it cannot answer it.
    always @(posedge pin_aclk) begin
        if (s_axil_bvalid) begin
            if (write_waiting == 0) begin
                error("a write response came without a handshake");
            end else begin
                write_waiting--;
                write_responses++;
            end
        end
        if (s_axil_rvalid) begin
            if (read_waiting == 0) begin
                error("a read response came without a handshake");
            end else begin
                read_waiting--;
                read_responses++;
            end
        end
        if (s_axil_awvalid && s_axil_wvalid && s_axil_awready && s_axil_wready) begin
            write_waiting++;
            write_handshakes++;
        end
        if (s_axil_arvalid && s_axil_arready) begin
            read_waiting++;
            read_handshakes++;
        end
    end

    // Hold the readies low late in a core reset
    // Edges are counted at the block's registers. A ready may still rise at the first or second edge after
    // rst_n falls, and at no later edge while rst_n is low.
    int edges_in_reset = 0;
    always @(posedge s_axil_aclk) begin
        if (!rst_n) begin
            edges_in_reset++;
        end else begin
            edges_in_reset = 0;
        end
        if (edges_in_reset >= 3) begin
            #1;
            if (s_axil_awready || s_axil_wready || s_axil_arready) begin
                error($sformatf("a ready rose at edge %0d after rst_n fell", edges_in_reset));
            end
        end
    end

    // Offer a write and hold it until the parent sees its handshake
    task automatic offer_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        #(LAUNCH);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge pin_aclk);
            waited++;
        end while (!(s_axil_awready && s_axil_wready) && waited < PATIENCE);
        if (waited >= PATIENCE) begin
            error($sformatf("the write to 0x%03h was not accepted in %0d cycles", address, PATIENCE));
        end
        #(LAUNCH);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
    endtask

    // Offer a read and hold it until the parent sees its handshake
    task automatic offer_read(input logic [11:0] address);
        int waited;
        #(LAUNCH);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge pin_aclk);
            waited++;
        end while (!s_axil_arready && waited < PATIENCE);
        if (waited >= PATIENCE) begin
            error($sformatf("the read of 0x%03h was not accepted in %0d cycles", address, PATIENCE));
        end
        #(LAUNCH);
        s_axil_arvalid = 1'b0;
    endtask

    // Run one reset against two requests on each channel
    // The first requests are offered after parent edge P0, so the block raises its readies at P1 plus the
    // insertion delay and the parent sees the handshakes at P2. rst_n falls at P2 plus the offset. The
    // second requests follow at once and wait through the reset.
    task automatic run_case(input int pattern, input real offset, input int index);
        int handshakes_before;
        int responses_before;
        case_errors = 0;
        handshakes_before = write_handshakes + read_handshakes;
        responses_before = write_responses + read_responses;
        @(posedge pin_aclk);
        fork
            if (pattern != 2) begin
                offer_write(12'h010, 32'h0003_0000 + 32'(index % 480));
                offer_write(12'h014, 32'h0005_0000 + 32'(index % 480));
            end
            if (pattern != 1) begin
                offer_read(12'h010);
                offer_read(12'h014);
            end
            begin
                #(2.0 * LITE_PERIOD + offset);
                rst_n = 1'b0;
                #(RESET_CYCLES * LITE_PERIOD);
                rst_n = 1'b1;
            end
        join

        // Wait for every response
        repeat (SETTLE) @(posedge pin_aclk);
        if (write_waiting != 0) begin
            error($sformatf("%0d write handshakes got no response (time-out)", write_waiting));
        end
        if (read_waiting != 0) begin
            error($sformatf("%0d read handshakes got no response (time-out)", read_waiting));
        end
        write_waiting = 0;
        read_waiting = 0;
        if (case_errors != 0) begin
            $display("- %s: %0d handshakes, %0d responses", context_name,
                     write_handshakes + read_handshakes - handshakes_before,
                     write_responses + read_responses - responses_before);
        end
    endtask

    // Offsets of the rst_n fall from the handshake edge, in ns
    // The coarse grid avoids the parent and block edges, and the fine points sit around the block's
    // lite edges before and at the handshake and the core edge between them.
    real offsets [$];
    real near [10] = '{-0.3, -0.1, -0.05, -0.02, -0.005, 0.005, 0.02, 0.05, 0.1, 0.3};
    string pattern_names [3] = '{"write and read together", "write alone", "read alone"};

    initial begin
        int index;
        int failed_offsets;
        real first_failed;
        real last_failed;
        for (int step = 0; step < 208; step++) begin
            offsets.push_back(-25.93 + 0.25 * step);
        end
        foreach (near[i]) begin
            offsets.push_back(INSERTION - LITE_PERIOD + near[i]);
            offsets.push_back(INSERTION - PERIOD + near[i]);
            offsets.push_back(INSERTION + near[i]);
            offsets.push_back(1.4 + near[i]);
        end

        // Start with both resets released
        repeat (4) @(posedge pin_aclk);
        #1.4;
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        repeat (8) @(posedge pin_aclk);

        index = 0;
        for (int pattern = 0; pattern < 3; pattern++) begin
            failed_offsets = 0;
            first_failed = 1.0e9;
            last_failed = -1.0e9;
            $display("handshake: %s, %0d rst_n instants from %0.2f to %0.2f ns after the handshake edge",
                     pattern_names[pattern], offsets.size(), -25.93, -25.93 + 0.25 * 207);
            foreach (offsets[i]) begin
                context_name = $sformatf("%s, rst_n %0.3f ns after the parent's handshake edge",
                                         pattern_names[pattern], offsets[i]);
                run_case(pattern, offsets[i], index);
                index++;
                if (case_errors != 0) begin
                    failed_offsets++;
                    first_failed = offsets[i] < first_failed ? offsets[i] : first_failed;
                    last_failed = offsets[i] > last_failed ? offsets[i] : last_failed;
                end
            end
            $display("handshake: %s, %0d of %0d instants failed, %0d write and %0d read handshakes so far",
                     pattern_names[pattern], failed_offsets, offsets.size(), write_handshakes, read_handshakes);
            if (failed_offsets != 0) begin
                $display("handshake: %s, failing instants lie from %0.3f to %0.3f ns after the handshake edge",
                         pattern_names[pattern], first_failed, last_failed);
            end
        end

        context_name = "end";
        $display("handshake: %0d write handshakes, %0d responses; %0d read handshakes, %0d responses",
                 write_handshakes, write_responses, read_handshakes, read_responses);
        if (errors == 0) begin
            $display("handshake: PASS");
        end else begin
            $display("handshake: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
