// AXI4-Lite registers

module axil_regs (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,

    input  logic                 s_axil_aclk,
    input  logic                 s_axil_aresetn,
    input  logic [11:2]          s_axil_awaddr,
    input  logic                 s_axil_awvalid,
    output logic                 s_axil_awready,
    input  logic [27:0]          s_axil_wdata,
    input  logic                 s_axil_wvalid,
    output logic                 s_axil_wready,
    output logic [1:0]           s_axil_bresp,
    output logic                 s_axil_bvalid,
    input  logic                 s_axil_bready,
    input  logic [11:2]          s_axil_araddr,
    input  logic                 s_axil_arvalid,
    output logic                 s_axil_arready,
    output logic [31:0]          s_axil_rdata,
    output logic [1:0]           s_axil_rresp,
    output logic                 s_axil_rvalid,
    input  logic                 s_axil_rready,

    input  logic [3:0][7:0]      input_drops,
    input  logic [15:0]          symbol_drops,

    output logic [3:0][8:0]      cfg_delay,
    output logic [3:0][8:0]      cfg_delay_next,
    output logic [3:0][3:0]      cfg_gain_shift,
    output logic [3:0][17:0]     cfg_scramble_x,

    output logic                 coef_write,
    output logic [1:0]           coef_carrier,
    output logic [4:0]           coef_tap,
    output logic [11:0]          coef_i,
    output logic [11:0]          coef_q
);

    localparam logic [1:0]  OKAY = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;
    localparam logic [8:0]  DELAY_LIMIT = 9'd480;
    localparam logic [17:0] SCRAMBLE_RESET = 18'h00001;
    localparam logic [7:0]  CARRIER_CFG_GROUP = 8'h01;
    localparam logic [7:0]  SCRAMBLE_X_GROUP = 8'h02;
    localparam logic [2:0]  COEF_GROUP = 3'b010;

    logic        handshake_reset_n;
    logic        write_reset_n;
    logic        lite_reset_n;
    logic        apply_enable;

    logic        write_ready;
    logic        write_offer;
    logic        write_accept;
    logic        write_refused;
    logic        read_offer;
    logic        read_accept;
    logic [11:2] write_address;
    logic [27:0] write_data;
    logic        write_toggle;
    logic [11:2] read_address;
    logic [31:0] read_value;

    logic        toggle_seen;
    logic        write_apply;
    logic        config_write;
    logic        scramble_write;
    logic [1:0]  carrier;

    // Hold the readies until both domains are out of reset
    reset_sync u_handshake_reset_sync (
        .clk         (s_axil_aclk),
        .reset_n_in  (rst_n & s_axil_aresetn),
        .test_mode   (test_mode),
        .reset_n_out (handshake_reset_n)
    );

    // Clear the responses on the lite reset alone
    reset_sync u_lite_reset_sync (
        .clk         (s_axil_aclk),
        .reset_n_in  (s_axil_aresetn),
        .test_mode   (test_mode),
        .reset_n_out (lite_reset_n)
    );

    // Delay the handshake reset by one lite cycle for the write path
    // A ready raised at the edge at which handshake_reset_n falls is taken at the next edge, and that write
    // must still flip the toggle and be applied.
    always_ff @(posedge s_axil_aclk) begin
        write_reset_n <= handshake_reset_n;
    end

    // Follow the write reset in the core domain
    // The toggle clears at the lite edges at which write_reset_n is low, and its copy catches up one core edge
    // later. This gate closes one core edge after write_reset_n falls and opens at the lite edge after its
    // release, so no clear is taken as a write. The gate changes only at core edges, so every load of one
    // write sees the same value.
    // In test mode the gate takes the handshake reset, which then follows the reset pins, since write_reset_n
    // is a scan flop whose shifted data would clear the gate's first stage.
    reset_sync u_apply_reset_sync (
        .clk         (clk),
        .reset_n_in  (test_mode ? handshake_reset_n : write_reset_n),
        .test_mode   (test_mode),
        .reset_n_out (apply_enable)
    );

    // Offer and accept transfers
    assign write_offer = s_axil_awvalid && s_axil_wvalid && !write_ready && !s_axil_bvalid;
    assign write_accept = write_ready && s_axil_awvalid && s_axil_wvalid;
    assign read_offer = s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
    assign read_accept = s_axil_arready && s_axil_arvalid;

    // Raise the readies for one cycle
    // A reset stops the readies at a lite edge instead of clearing them, so a handshake that the master
    // sees at an edge is one that the block takes at the same edge.
    always_ff @(posedge s_axil_aclk) begin
        write_ready <= write_offer && handshake_reset_n;
        s_axil_arready <= read_offer && handshake_reset_n;
    end

    assign s_axil_awready = write_ready;
    assign s_axil_wready = write_ready;

    // Refuse a delay beyond the window limit
    assign write_refused = write_address[11:4] == CARRIER_CFG_GROUP && write_data[8:0] > DELAY_LIMIT;

    // Respond to each transfer
    // Only the lite reset clears a response. One that is pending when the core reset asserts is still delivered.
    always_ff @(posedge s_axil_aclk or negedge lite_reset_n) begin
        if (!lite_reset_n) begin
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= OKAY;
            s_axil_rvalid <= 1'b0;
        end else begin
            if (write_accept) begin
                s_axil_bvalid <= 1'b1;
                s_axil_bresp <= write_refused ? SLVERR : OKAY;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
            if (read_accept) begin
                s_axil_rvalid <= 1'b1;
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

    assign s_axil_rresp = OKAY;

    // Hold the write and flip the toggle
    // The toggle clears at a clock edge while either reset is held, never asynchronously, because an
    // asynchronous clear would look like a write to the core. The core ignores the toggle meanwhile.
    always_ff @(posedge s_axil_aclk) begin
        if (write_offer) begin
            write_address <= s_axil_awaddr;
            write_data <= s_axil_wdata;
        end
        if (!write_reset_n) begin
            write_toggle <= 1'b0;
        end else if (write_accept && !write_refused) begin
            write_toggle <= !write_toggle;
        end
    end

    // Read straight from the core registers
    // No synchronizer is needed, because the clocks are related and these paths are timed as one core period.
    always_comb begin
        read_value = 32'd0;
        if (read_address == 10'd0) begin
            read_value = input_drops;
        end
        if (read_address == 10'd1) begin
            read_value[15:0] = symbol_drops;
        end
        if (read_address[11:4] == CARRIER_CFG_GROUP) begin
            read_value[8:0] = cfg_delay[read_address[3:2]];
            read_value[19:16] = cfg_gain_shift[read_address[3:2]];
        end
        if (read_address[11:4] == SCRAMBLE_X_GROUP) begin
            read_value[17:0] = cfg_scramble_x[read_address[3:2]];
        end
    end

    // Capture the read address and data
    always_ff @(posedge s_axil_aclk) begin
        if (read_offer) begin
            read_address <= s_axil_araddr;
        end
        if (read_accept) begin
            s_axil_rdata <= read_value;
        end
    end

    // Apply a write one core cycle after acceptance
    // The copy follows the toggle on every edge, so during either reset it reloads without writing.
    always_ff @(posedge clk) begin
        toggle_seen <= write_toggle;
    end

    assign write_apply = write_toggle != toggle_seen && apply_enable;

    // Decode the core register
    assign carrier = write_address[3:2];
    assign config_write = write_apply && write_address[11:4] == CARRIER_CFG_GROUP;
    assign scramble_write = write_apply && write_address[11:4] == SCRAMBLE_X_GROUP;

    // Select the next delays
    // The scheduler loads its window registers from these, so a new delay reaches both at the same edge.
    always_comb begin
        cfg_delay_next = cfg_delay;
        if (config_write) begin
            cfg_delay_next[carrier] = write_data[8:0];
        end
    end

    // Update the core registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_delay <= '0;
            cfg_gain_shift <= '0;
            for (int k = 0; k < 4; k++) begin
                cfg_scramble_x[k] <= SCRAMBLE_RESET;
            end
        end else begin
            cfg_delay <= cfg_delay_next;
            if (config_write) begin
                cfg_gain_shift[carrier] <= write_data[19:16];
            end
            if (scramble_write) begin
                cfg_scramble_x[carrier] <= write_data[17:0];
            end
        end
    end

    // Pass coefficient writes to the lanes
    assign coef_write = write_apply && write_address[11:9] == COEF_GROUP;
    assign coef_carrier = write_address[8:7];
    assign coef_tap = write_address[6:2];
    assign coef_i = write_data[11:0];
    assign coef_q = write_data[27:16];

endmodule
