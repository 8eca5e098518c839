// Symbol packer

module symbol_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        symbol_valid,
    input  logic [1:0]  symbol_carrier,
    input  logic [3:0]  symbol_code,
    input  logic [15:0] symbol_i,
    input  logic [15:0] symbol_q,
    output logic [4:0]  free_entries,

    output logic [31:0] m_axis_tdata,
    output logic [5:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    logic [3:0]        tail;
    logic [3:0]        head;
    logic [4:0]        stored;
    logic              load;
    logic [15:0]       entry_clk;
    logic [15:0][37:0] entry;

    // Write each word at the tail
    for (genvar e = 0; e < 16; e++) begin : g_entry
        logic [37:0] word;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (symbol_valid && tail == 4'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[e])
        );

        always_ff @(posedge entry_clk[e]) begin
            word <= {symbol_carrier, symbol_code, symbol_q, symbol_i};
        end

        assign entry[e] = word;
    end

    // Count free entries, the output register included
    assign free_entries = 5'd16 - stored - {4'd0, m_axis_tvalid};
    assign load = stored != 5'd0 && (!m_axis_tvalid || m_axis_tready);

    // Advance the pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= 4'd0;
            head <= 4'd0;
            stored <= 5'd0;
        end else begin
            if (symbol_valid) begin
                tail <= tail + 4'd1;
            end
            if (load) begin
                head <= head + 4'd1;
            end
            stored <= stored + {4'd0, symbol_valid} - {4'd0, load};
        end
    end

    // Register the stream outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 6'd0;
        end else if (load) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tlast <= entry[head][35:32] == 4'd15;
            m_axis_tuser <= entry[head][37:32];
        end else if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            m_axis_tdata <= entry[head][31:0];
        end
    end

endmodule
