// chip_eq vector testbench

module tb_chip_eq;

    localparam int CORE_HALF_PERIOD = 6510;
    localparam int SETTLE_CYCLES = 8;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int BANKS = 8;
    localparam int SHOWN_DIFFERENCES = 5;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [31:0] s_axis_tdata = '0;
    logic [2:0]  s_axis_tuser = '0;
    logic        s_axis_tvalid = 1'b0;
    logic [31:0] m_axis_tdata;
    logic [5:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        s_axil_aclk = 1'b0;
    logic        s_axil_aresetn = 1'b0;
    logic [11:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic [7:0]  scan_out;

    logic        counting = 1'b0;
    integer      cycle = -1;
    integer      errors = 0;

    // Grant trace taken from the bank pins by bank_pin_probe
    logic [8:0]  bank_pins [BANKS];
    logic        bank_probed [BANKS];
    logic        checking = 1'b0;
    logic [7:0]  expected_csb1 [$];
    logic [63:0] expected_addr1 [$];
    integer      compared = 0;
    integer      differences = 0;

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
        .m_axis_tready  (1'b1),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awprot  (3'b000),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (4'hF),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (12'h000),
        .s_axil_arprot  (3'b000),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // Core clock, and the lite clock rising with every second core edge
    initial begin
        forever begin
            #(CORE_HALF_PERIOD);
            clk = ~clk;
        end
    end

    initial begin
        #(CORE_HALF_PERIOD);
        forever begin
            s_axil_aclk = ~s_axil_aclk;
            #(2 * CORE_HALF_PERIOD);
        end
    end

    // Count cycles from the first vector line
    always @(posedge clk) begin
        if (counting)
            cycle <= cycle + 1;
    end

    // Stop a run that hangs
    initial begin
        #(2 * CORE_HALF_PERIOD * WATCHDOG_CYCLES);
        $display("BENCH FAIL: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
        $finish;
    end

    // Read the expected trace, one line per cycle from cycle 0
    task automatic read_trace(input string path);
        string       line;
        integer      file;
        logic [7:0]  csb1;
        logic [63:0] addr1;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("BENCH FAIL: cannot open %0s", path);
            $finish;
        end
        while (!$feof(file)) begin
            if ($fgets(line, file) == 0)
                break;
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
                continue;
            if ($sscanf(line, "%h %h", csb1, addr1) != 2) begin
                $display("ERROR unreadable trace line: %0s", line);
                errors = errors + 1;
                continue;
            end
            expected_csb1.push_back(csb1);
            expected_addr1.push_back(addr1);
        end
        $fclose(file);
        $display("read %0d trace cycles from %0s", expected_csb1.size(), path);
    endtask

    // Compare the pins of the last falling edge with the trace
    // The probes sample at the falling edge, as the macro does, and are read at the next rising edge.
    always @(posedge clk) begin
        logic [7:0]  csb1;
        logic [63:0] addr1;

        if (checking && counting && cycle >= 0) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                csb1[bank] = bank_pins[bank][8];
                addr1[8 * bank +: 8] = bank_pins[bank][7:0];
            end
            if (cycle >= expected_csb1.size()) begin
                if (cycle == expected_csb1.size())
                    $display("ERROR cycle %0d is beyond the %0d cycles of the trace", cycle, expected_csb1.size());
                errors = errors + 1;
            end else if (csb1 !== expected_csb1[cycle] || addr1 !== expected_addr1[cycle]) begin
                if (differences < SHOWN_DIFFERENCES)
                    $display("difference at cycle %0d: expected csb1 %h addr1 %h, pins csb1 %h addr1 %h",
                             cycle, expected_csb1[cycle], expected_addr1[cycle], csb1, addr1);
                differences = differences + 1;
            end
            compared = compared + 1;
        end
    end

    // Write one register and wait for its response
    task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
        integer waited;
        @(negedge clk);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited = waited + 1;
        end while (!(s_axil_awready && s_axil_wready) && waited < 100);
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        waited = 0;
        while (!s_axil_bvalid && waited < 100) begin
            @(posedge s_axil_aclk);
            waited = waited + 1;
        end
        if (waited >= 100 || s_axil_bresp != 2'b00) begin
            $display("ERROR write of %h to %h: no OKAY response", data, address);
            errors = errors + 1;
        end
        @(posedge s_axil_aclk);
    endtask

    // Apply the vector file
    initial begin : apply
        string       line;
        string       path;
        string       trace_path;
        integer      file;
        integer      writes;
        integer      lines;
        logic [31:0] address;
        logic [31:0] data;
        logic [31:0] valid;
        logic [31:0] user;
        logic [31:0] word;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("ERROR no +vectors=FILE given");
            $finish;
        end

        // Check the grant trace in the simulation when one is given
        if ($value$plusargs("trace=%s", trace_path)) begin
            read_trace(trace_path);
            checking = 1'b1;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR cannot open %0s", path);
            $finish;
        end

        // Hold both resets for a few cycles, then release them
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        repeat (4) @(posedge clk);

        writes = 0;
        lines = 0;
        while (!$feof(file)) begin
            if ($fgets(line, file) == 0)
                break;
            if ($sscanf(line, "w %h %h", address, data) == 2) begin
                axil_write(address[11:0], data);
                writes = writes + 1;
            end else if ($sscanf(line, "%h %h %h", valid, user, word) == 3) begin
                if (!counting) begin
                    $display("applied %0d register writes", writes);
                    repeat (SETTLE_CYCLES) @(negedge clk);
                    counting = 1'b1;
                    $display("CYCLE0 %0t", $time + CORE_HALF_PERIOD);
                end
                @(negedge clk);
                s_axis_tvalid = valid[0];
                s_axis_tuser = user[2:0];
                s_axis_tdata = word;
                if (lines % 1000 == 0)
                    $display("cycle %0d", lines);
                lines = lines + 1;
            end
        end
        $fclose(file);

        @(posedge clk);
        s_axis_tvalid = 1'b0;
        $display("END %0t after %0d cycles, %0d errors", $time, lines, errors);

        // Judge the trace after its last comparison
        if (checking) begin
            @(negedge clk);
            for (int bank = 0; bank < BANKS; bank++) begin
                if (bank_probed[bank] !== 1'b1) begin
                    $display("ERROR bank %0d has no pin probe", bank);
                    errors = errors + 1;
                end
            end
            if (compared != expected_csb1.size()) begin
                $display("ERROR %0d cycles compared, the trace has %0d", compared, expected_csb1.size());
                errors = errors + 1;
            end
            $display("%0d cycles compared, %0d differ", compared, differences);
            if (errors == 0 && differences == 0 && compared > 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL: %0d differing cycles, %0d errors", differences, errors);
        end
        $finish;
    end

endmodule
