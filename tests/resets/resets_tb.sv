// Register writes across short resets

`timescale 1ns/1ps

module resets_tb;

    localparam real PERIOD = 13.0208;
    localparam int PATIENCE = 64;

    // Clocks and resets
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
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_arready;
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
        .s_axil_araddr  (12'd0),
        .s_axil_arprot  (3'd0),
        .s_axil_arvalid (1'b0),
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

    // Raise the lite clock on every second core edge
    always begin
        #(PERIOD / 2.0);
        clk = 1'b1;
        s_axil_aclk = !s_axil_aclk;
        #(PERIOD / 2.0);
        clk = 1'b0;
    end

    // Writes accepted and not yet applied
    real    accept_time [$];
    bit     optional [$];
    int     errors = 0;
    int     accepted = 0;
    int     applied = 0;
    int     lost = 0;
    int     resets = 0;
    string  context_name = "start";
    integer seed = 1;
    int     edges_in_reset = 0;
    real    last_assertion = -1.0e9;

    task automatic error(input string message);
        errors++;
        $display("FAIL [%0.3f ns] %s: %s", $realtime, context_name, message);
    endtask

    // Record each accepted write
    // A write that is still waiting when a newer one is accepted was lost to a reset.
    // The readies stop rising at the second lite edge after a reset asserts, so a write can still be accepted
    // at the third. Such a write may be lost.
    always @(posedge s_axil_aclk) begin
        if (!rst_n || !s_axil_aresetn) begin
            edges_in_reset++;
        end else begin
            edges_in_reset = 0;
        end
        if (s_axil_awvalid && s_axil_wvalid && s_axil_awready && s_axil_wready) begin
            if (edges_in_reset > 3) begin
                error($sformatf("a write was accepted at the lite edge %0d after a reset asserted", edges_in_reset));
            end
            while (accept_time.size() > 0 && optional[0]) begin
                void'(accept_time.pop_front());
                void'(optional.pop_front());
                lost++;
            end
            accept_time.push_back($realtime);
            optional.push_back(edges_in_reset > 0 || $realtime - last_assertion < 3.0 * 2.0 * PERIOD);
            accepted++;
        end
        if (s_axil_bvalid && s_axil_bresp != 2'b00) begin
            error($sformatf("write response %0d", s_axil_bresp));
        end
    end

    // Count the core-side applies
    // A register write counts when the core registers are out of reset, a coefficient write on its strobe.
    always @(posedge clk) begin
        if ((dut.u_regs.write_apply && dut.u_regs.rst_n) || dut.u_regs.coef_write) begin
            applied++;
            if (accept_time.size() == 0) begin
                error("a write was applied that was not accepted, or applied again");
            end else begin
                void'(accept_time.pop_front());
                void'(optional.pop_front());
            end
        end
    end

    // Judge the waiting writes at each reset
    // One accepted at least a core cycle before the assertion must have been applied, and a later one may be lost.
    task automatic judge_reset();
        resets++;
        while (accept_time.size() > 0 && accept_time[0] <= $realtime - PERIOD) begin
            error($sformatf("the write accepted at %0.3f ns was not applied before the reset", accept_time[0]));
            void'(accept_time.pop_front());
            void'(optional.pop_front());
        end
        for (int i = 0; i < optional.size(); i++) begin
            optional[i] = 1'b1;
        end
    endtask

    always @(negedge rst_n) begin
        last_assertion = $realtime;
        judge_reset();
    end

    always @(negedge s_axil_aresetn) begin
        last_assertion = $realtime;
        judge_reset();
    end

    // Offer one write and hold it until it is accepted
    task automatic write_register(input int index);
        logic [11:0] address;
        int waited;
        case (index % 3)
            0: address = 12'h010 + 12'(4 * (index % 4));
            1: address = 12'h020 + 12'(4 * (index % 4));
            default: address = 12'h400 + 12'(4 * (index % 128));
        endcase
        @(posedge s_axil_aclk);
        #1;
        s_axil_awaddr = address;
        s_axil_wdata = $random(seed) & 32'h0FFF_00FF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (!(s_axil_awready && s_axil_wready) && waited < PATIENCE);
        if (waited >= PATIENCE) begin
            error($sformatf("write to 0x%03h not accepted", address));
        end
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
    endtask

    // Hold one reset low for a given time
    task automatic hold_reset(input bit core, input real width);
        if (core) begin
            rst_n = 1'b0;
        end else begin
            s_axil_aresetn = 1'b0;
        end
        #(width);
        if (core) begin
            rst_n = 1'b1;
        end else begin
            s_axil_aresetn = 1'b1;
        end
    endtask

    // Pulse one reset a given time after a lite clock edge
    task automatic pulse(input bit core, input real offset, input real width);
        @(posedge s_axil_aclk);
        #(offset);
        hold_reset(core, width);
    endtask

    // Pulse one reset a given time after the edge that accepts a write
    task automatic pulse_after_accept(input bit core, input real offset, input real width);
        int waited;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (!(s_axil_awvalid && s_axil_wvalid && s_axil_awready && s_axil_wready) && waited < PATIENCE);
        #(offset);
        hold_reset(core, width);
    endtask

    task automatic wait_lite(input int count);
        repeat (count) @(posedge s_axil_aclk);
    endtask

    // Sweep kinds, lengths, phases and write counts
    real widths [8] = '{0.6, 2.5, 6.0, 11.0, 12.9, 20.0, 40.0, 130.0};
    initial begin
        int index;
        int accepted_before;
        int applied_before;
        index = 0;
        wait_lite(4);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        wait_lite(8);
        for (int kind = 0; kind < 2; kind++) begin
            for (int w = 0; w < 8; w++) begin
                context_name = $sformatf("%s reset of %0.1f ns", kind == 1 ? "core" : "lite", widths[w]);
                accepted_before = accepted;
                applied_before = applied;
                for (int phase = 0; phase < 13; phase++) begin
                    for (int step = 0; step < 6; step++) begin
                        repeat (1 + step % 2) begin
                            write_register(index);
                            index++;
                        end
                        wait_lite(3);

                        // Pulse alone, with a write offered in the same lite cycle, or after a write is accepted
                        case (step / 2)
                            0: pulse(kind == 1, 0.9 + 2.0 * phase, widths[w]);
                            1: fork
                                begin
                                    write_register(index);
                                    index++;
                                end
                                pulse(kind == 1, 0.9 + 2.0 * phase, widths[w]);
                            join
                            default: fork
                                begin
                                    write_register(index);
                                    index++;
                                end
                                pulse_after_accept(kind == 1, 0.9 + 2.0 * phase, widths[w]);
                            join
                        endcase
                        wait_lite(6);
                    end
                end
                $display("%s: 78 pulses at 13 phases, %0d writes accepted, %0d applied, %0d lost so far", context_name,
                         accepted - accepted_before, applied - applied_before, lost);
            end
        end

        // Every write must be applied at the end
        context_name = "end";
        wait_lite(8);
        if (accept_time.size() > 0 && !optional[0]) begin
            error($sformatf("%0d accepted writes were never applied", accept_time.size()));
        end
        $display("resets: %0d resets, %0d writes accepted with OKAY, %0d applied, %0d lost around a reset",
                 resets, accepted, applied, lost);
        if (errors == 0) begin
            $display("resets: PASS");
        end else begin
            $display("resets: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
