// Register applies across resets with clock skew

`timescale 1ns/1ps

// Modelled: the design is a netlist of single-bit registers around word-level logic with no delay. Each
// register and clock gate hangs on one of twelve leaves of its clock tree, 0 to 0.545 ns after the root
// edge, chosen by a hash of its name, and each register output changes 0.6 ns after its own clock, so only
// the untimed reset paths can race a clock. An asynchronous clear reaches its register output 0.3 ns after
// its reset input falls. A clock gate latch passes its enable after 0.15 ns, and a register behind a gate
// needs a high pulse of 0.03 to 0.12 ns of its own to load.
// Not modelled: gate and wire delays, setup and hold windows and metastability of the registers, and the
// spread of the reset nets, which reach every register at the same instant.
module apply_tb;

    localparam real PERIOD = 13.0208;
    localparam real LITE_PERIOD = 2.0 * PERIOD;
    localparam real LAUNCH = 5.0;
    localparam integer RESET_CYCLES = 3;
    localparam integer PATIENCE = 24;
    localparam integer SETTLE = 10;

    // Writes under test
    localparam integer CARRIER = 2;
    localparam integer COEF_CARRIER = 1;
    localparam integer COEF_TAP = 17;
    localparam integer COEF_LANE = 5;
    localparam integer COEF_ROW = 4;
    localparam [8:0]  DELAY_OLD = 9'd255;
    localparam [8:0]  DELAY_NEW = 9'd256;
    localparam [3:0]  GAIN_OLD = 4'd5;
    localparam [3:0]  GAIN_NEW = 4'd10;
    localparam [17:0] SCRAMBLE_OLD = 18'h15555;
    localparam [17:0] SCRAMBLE_NEW = 18'h2AAAA;
    localparam [17:0] SCRAMBLE_RESET = 18'h00001;
    localparam [11:0] COEF_I_OLD = 12'h555;
    localparam [11:0] COEF_Q_OLD = 12'hAAA;
    localparam [11:0] COEF_I_NEW = 12'hAAA;
    localparam [11:0] COEF_Q_NEW = 12'h555;

    // Clocks at the root of the block's trees
    reg clk = 1'b0;
    reg s_axil_aclk = 1'b0;
    reg rst_n = 1'b0;
    reg s_axil_aresetn = 1'b0;

    // Ports
    wire [31:0] m_axis_tdata;
    wire [5:0]  m_axis_tuser;
    wire        m_axis_tlast;
    wire        m_axis_tvalid;
    reg  [11:0] s_axil_awaddr = 12'd0;
    reg         s_axil_awvalid = 1'b0;
    wire        s_axil_awready;
    reg  [31:0] s_axil_wdata = 32'd0;
    reg         s_axil_wvalid = 1'b0;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire        s_axil_arready;
    wire [7:0]  scan_out;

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

    // Registers under test, read from the netlist
    wire [8:0]  delay = dut.\u_regs.cfg_delay [9 * CARRIER +: 9];
    wire [3:0]  gain = dut.\u_regs.cfg_gain_shift [4 * CARRIER +: 4];
    wire [17:0] scramble = dut.\u_regs.cfg_scramble_x [18 * CARRIER +: 18];
    wire [71:0] read_base = dut.\u_scheduler.read_base ;
    wire [71:0] low_chip = dut.\u_scheduler.low_chip ;
    wire [47:0] high_chip = dut.\u_scheduler.high_chip ;
    wire [47:0] cross_distance = dut.\u_scheduler.cross_distance ;
    wire [11:0] coef_i = dut.\u_lane[5].u_mac.g_coef[4].stored_i ;
    wire [11:0] coef_q = dut.\u_lane[5].u_mac.g_coef[4].stored_q ;

    integer errors = 0;
    integer case_errors = 0;
    reg [8*160-1:0] context_name = "start";

    task error(input [8*200-1:0] message);
        begin
            errors = errors + 1;
            case_errors = case_errors + 1;
            $display("FAIL [%0.3f ns] %0s: %0s", $realtime, context_name, message);
        end
    endtask

    // Write one register and wait for its response
    task write_register(input [11:0] address, input [31:0] data, output integer accepted);
        integer waited;
        begin
            #(LAUNCH);
            s_axil_awaddr = address;
            s_axil_wdata = data;
            s_axil_awvalid = 1'b1;
            s_axil_wvalid = 1'b1;
            waited = 0;
            accepted = 0;
            while (!accepted && waited < PATIENCE) begin
                @(posedge s_axil_aclk);
                waited = waited + 1;
                accepted = s_axil_awready && s_axil_wready;
            end
            #(LAUNCH);
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            if (!accepted) begin
                error("a write was not accepted");
            end
        end
    endtask

    // Name the outcome of each part of a write
    // Parts are old, new, reset or torn, and every part of one write must name the same outcome.
    localparam integer OLD = 0;
    localparam integer NEW = 1;
    localparam integer RESET = 2;
    localparam integer TORN = 3;

    function [8*5-1:0] outcome_name(input integer outcome);
        case (outcome)
            OLD: outcome_name = "old";
            NEW: outcome_name = "new";
            RESET: outcome_name = "reset";
            default: outcome_name = "torn";
        endcase
    endfunction

    function integer classify(input [31:0] value, input [31:0] old, input [31:0] new_value, input [31:0] reset,
                              input has_reset);
        begin
            if (value === old) begin
                classify = OLD;
            end else if (value === new_value) begin
                classify = NEW;
            end else if (has_reset && value === reset) begin
                classify = RESET;
            end else begin
                classify = TORN;
            end
        end
    endfunction

    // Check the scheduler's window state against the delays
    // With no chip pending, every window chip is its read base less the delay of its carrier.
    function integer scheduler_errors(input dummy);
        integer count;
        integer k;
        integer h;
        integer low;
        integer high;
        reg [8:0] base;
        reg [8:0] chip;
        reg [8:0] expected;
        reg [8:0] carrier_delay;
        reg [2:0] distance;
        begin
            count = 0;
            for (k = 0; k < 4; k = k + 1) begin
                carrier_delay = dut.\u_regs.cfg_delay [9 * k +: 9];
                for (h = 0; h < 2; h = h + 1) begin
                    base = read_base[9 * (2 * k + h) +: 9];
                    chip = low_chip[9 * (2 * k + h) +: 9];
                    expected = base - carrier_delay;
                    if (chip !== expected) begin
                        count = count + 1;
                    end
                    if (high_chip[6 * (2 * k + h) +: 6] !== chip[8:3] + (chip[2:0] == 3'd7)) begin
                        count = count + 1;
                    end
                end
            end
            for (low = 0; low < 4; low = low + 1) begin
                for (high = 0; high < 4; high = high + 1) begin
                    distance = low_chip[9 * (2 * high + 1) +: 3] - low_chip[9 * (2 * low) +: 3];
                    if (cross_distance[3 * (4 * low + high) +: 3] !== distance) begin
                        count = count + 1;
                    end
                end
            end
            scheduler_errors = count;
        end
    endfunction

    task judge_windows(input [8*40-1:0] moment);
        integer window_errors;
        reg [8*200-1:0] message;
        begin
            window_errors = scheduler_errors(0);
            if (window_errors != 0) begin
                $sformat(message, "%0d window registers of the scheduler disagree with the delays %0s (DELAY %0d)",
                         window_errors, moment, delay);
                error(message);
            end
        end
    endtask

    // Judge the registers of one write
    task judge(input integer kind, input core_reset, input expect_old);
        integer delay_outcome;
        integer gain_outcome;
        integer outcome;
        reg [8*200-1:0] message;
        begin
            judge_windows("at the end");
            case (kind)
                0: begin
                    delay_outcome = classify(delay, DELAY_OLD, DELAY_NEW, 0, 1'b1);
                    gain_outcome = classify(gain, GAIN_OLD, GAIN_NEW, 0, 1'b1);
                    if (delay_outcome == TORN || gain_outcome == TORN || delay_outcome != gain_outcome) begin
                        $sformat(message, "CARRIER_CFG %0d holds DELAY %0d (%0s) and GAIN_SHIFT %0d (%0s)",
                                 CARRIER, delay, outcome_name(delay_outcome), gain, outcome_name(gain_outcome));
                        error(message);
                    end
                    outcome = delay_outcome;
                end
                1: begin
                    outcome = classify(scramble, SCRAMBLE_OLD, SCRAMBLE_NEW, SCRAMBLE_RESET, 1'b1);
                    if (outcome == TORN) begin
                        $sformat(message, "SCRAMBLE_X %0d holds 0x%05h", CARRIER, scramble);
                        error(message);
                    end
                end
                default: begin
                    outcome = classify({coef_q, coef_i}, {COEF_Q_OLD, COEF_I_OLD}, {COEF_Q_NEW, COEF_I_NEW}, 0, 1'b0);
                    if (outcome == TORN) begin
                        $sformat(message, "COEF %0d, %0d holds I 0x%03h and Q 0x%03h", COEF_CARRIER, COEF_TAP,
                                 coef_i, coef_q);
                        error(message);
                    end
                end
            endcase
            if (expect_old && outcome != OLD) begin
                $sformat(message, "the register is %0s before the write under test", outcome_name(outcome));
                error(message);
            end
            if (!expect_old && kind != 2 && !core_reset && outcome == RESET) begin
                error("a lite reset changed the register");
            end
            if (!expect_old && kind != 2 && core_reset && outcome == OLD) begin
                error("the register kept its old value through a core reset");
            end
        end
    endtask

    // Address and data of each write
    function [11:0] address_of(input integer kind);
        case (kind)
            0: address_of = 12'h010 + 4 * CARRIER;
            1: address_of = 12'h020 + 4 * CARRIER;
            default: address_of = 12'h400 + 4 * (32 * COEF_CARRIER + COEF_TAP);
        endcase
    endfunction

    function [31:0] data_of(input integer kind, input new_value);
        case (kind)
            0: data_of = new_value ? {12'd0, GAIN_NEW, 7'd0, DELAY_NEW} : {12'd0, GAIN_OLD, 7'd0, DELAY_OLD};
            1: data_of = new_value ? {14'd0, SCRAMBLE_NEW} : {14'd0, SCRAMBLE_OLD};
            default: data_of = new_value ? {4'd0, COEF_Q_NEW, 4'd0, COEF_I_NEW} : {4'd0, COEF_Q_OLD, 4'd0, COEF_I_OLD};
        endcase
    endfunction

    // Run one reset against one write
    // The write is offered after edge P0 and accepted at T = P0 + 2 lite periods, so it is applied at the core
    // edge T + PERIOD. The reset falls at T plus the offset. The window registers are judged again just before
    // the next core edge, because that edge reloads them from whatever DELAY was left and hides a torn load.
    task run_case(input integer kind, input core_reset, input real offset);
        integer accepted;
        begin
            case_errors = 0;

            // Restore the old value
            @(posedge s_axil_aclk);
            write_register(address_of(kind), data_of(kind, 1'b0), accepted);
            repeat (3) @(posedge s_axil_aclk);
            judge(kind, core_reset, 1'b1);

            // Write the new value and pulse one reset
            @(posedge s_axil_aclk);
            fork
                write_register(address_of(kind), data_of(kind, 1'b1), accepted);
                begin
                    #(2.0 * LITE_PERIOD + offset);
                    if (core_reset) begin
                        rst_n = 1'b0;
                    end else begin
                        s_axil_aresetn = 1'b0;
                    end
                    #(RESET_CYCLES * LITE_PERIOD);
                    rst_n = 1'b1;
                    s_axil_aresetn = 1'b1;
                end
                begin
                    #(2.0 * LITE_PERIOD + 2.0 * PERIOD - 0.5);
                    judge_windows("after the apply edge");
                end
            join
            repeat (SETTLE) @(posedge s_axil_aclk);
            judge(kind, core_reset, 1'b0);
        end
    endtask

    // Reset instants, in ns after the accepting lite edge
    // The coarse grid spans the core cycle before the apply edge and a few ns past it. The fine grid covers
    // the apply edge, the skew and the reset paths in 20 ps steps.
    localparam integer COARSE = 69;
    localparam integer FINE = 125;
    real offsets [0:COARSE+FINE-1];
    reg  failed [0:COARSE+FINE-1];

    // Print the failing instants as ranges of each grid
    task report_instants(input [8*60-1:0] group);
        integer i;
        integer count;
        integer start;
        begin
            count = 0;
            start = -1;
            for (i = 0; i < COARSE + FINE; i = i + 1) begin
                if (failed[i]) begin
                    count = count + 1;
                    if (start < 0) begin
                        start = i;
                    end
                end
                if (start >= 0 && (i == COARSE - 1 || i == COARSE + FINE - 1 || !failed[i + 1])) begin
                    $display("apply: %0s, fails with the reset from %0.3f to %0.3f ns after acceptance", group,
                             offsets[start], offsets[i]);
                    start = -1;
                end
            end
            $display("apply: %0s, %0d of %0d reset instants failed (the apply edge is at %0.3f ns)", group, count,
                     COARSE + FINE, PERIOD);
        end
    endtask

    reg [8*24-1:0] kind_names [0:2];
    integer kind_first;
    integer kind_last;
    integer kind;
    integer core_reset;
    integer i;
    integer group_errors;
    reg [8*60-1:0] group;

    initial begin
        kind_names[0] = "CARRIER_CFG write";
        kind_names[1] = "SCRAMBLE_X write";
        kind_names[2] = "COEF write";
        for (i = 0; i < COARSE; i = i + 1) begin
            offsets[i] = -1.01 + 0.25 * i;
        end
        for (i = 0; i < FINE; i = i + 1) begin
            offsets[COARSE + i] = PERIOD - 1.5 + 0.02 * i + 0.001;
        end
        kind_first = 0;
        kind_last = 2;
        if ($value$plusargs("kind=%d", kind_first)) begin
            kind_last = kind_first;
        end

        // Start with both resets released
        repeat (4) @(posedge s_axil_aclk);
        #1.4;
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        repeat (8) @(posedge s_axil_aclk);

        for (kind = kind_first; kind <= kind_last; kind = kind + 1) begin
            for (core_reset = 0; core_reset < 2; core_reset = core_reset + 1) begin
                $sformat(group, "%0s, %0s", kind_names[kind], core_reset ? "rst_n" : "s_axil_aresetn");
                $display("apply: %0s, %0d reset instants", group, COARSE + FINE);
                group_errors = errors;
                for (i = 0; i < COARSE + FINE; i = i + 1) begin
                    $sformat(context_name, "%0s at %0.3f ns after acceptance", group, offsets[i]);
                    run_case(kind, core_reset, offsets[i]);
                    failed[i] = case_errors != 0;
                end
                report_instants(group);
            end
        end

        if (errors == 0) begin
            $display("apply: PASS");
        end else begin
            $display("apply: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
