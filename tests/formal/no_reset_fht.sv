// Transform and packer without the oldest_valid reset

module no_reset_fht (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [1:0]           chip_valid,
    input  logic [1:0][1:0]      chip_carrier,
    input  logic [1:0][12:0]     chip_i,
    input  logic [1:0][12:0]     chip_q,
    input  logic [1:0]           chip_frame,
    input  logic                 m_axis_tready
);

    logic                 written_valid;
    logic [1:0]           written_carrier;
    logic [3:0]           written_code;
    logic [15:0]          written_i;
    logic [15:0]          written_q;
    logic [15:0]          written_drops;
    logic [4:0]           written_free;
    logic [31:0]          written_tdata;
    logic [5:0]           written_tuser;
    logic                 written_tlast;
    logic                 written_tvalid;

    logic                 copy_valid;
    logic [1:0]           copy_carrier;
    logic [3:0]           copy_code;
    logic [15:0]          copy_i;
    logic [15:0]          copy_q;
    logic [15:0]          copy_drops;
    logic [4:0]           copy_free;
    logic [31:0]          copy_tdata;
    logic [5:0]           copy_tuser;
    logic                 copy_tlast;
    logic                 copy_tvalid;

    logic                 started = 1'b0;
    logic [5:0]           since_idle = 6'd0;
    logic                 window;

    // Connect each transform to its own packer as chip_eq does
    fht16 written_fht (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .chip_valid     (chip_valid),
        .chip_carrier   (chip_carrier),
        .chip_i         (chip_i),
        .chip_q         (chip_q),
        .chip_frame     (chip_frame),
        .free_entries   (written_free),
        .symbol_valid   (written_valid),
        .symbol_carrier (written_carrier),
        .symbol_code    (written_code),
        .symbol_i       (written_i),
        .symbol_q       (written_q),
        .symbol_drops   (written_drops)
    );

    symbol_packer written_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .symbol_valid   (written_valid),
        .symbol_carrier (written_carrier),
        .symbol_code    (written_code),
        .symbol_i       (written_i),
        .symbol_q       (written_q),
        .free_entries   (written_free),
        .m_axis_tdata   (written_tdata),
        .m_axis_tuser   (written_tuser),
        .m_axis_tlast   (written_tlast),
        .m_axis_tvalid  (written_tvalid),
        .m_axis_tready  (m_axis_tready)
    );

    fht16_no_reset copy_fht (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .chip_valid     (chip_valid),
        .chip_carrier   (chip_carrier),
        .chip_i         (chip_i),
        .chip_q         (chip_q),
        .chip_frame     (chip_frame),
        .free_entries   (copy_free),
        .symbol_valid   (copy_valid),
        .symbol_carrier (copy_carrier),
        .symbol_code    (copy_code),
        .symbol_i       (copy_i),
        .symbol_q       (copy_q),
        .symbol_drops   (copy_drops)
    );

    symbol_packer copy_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .symbol_valid   (copy_valid),
        .symbol_carrier (copy_carrier),
        .symbol_code    (copy_code),
        .symbol_i       (copy_i),
        .symbol_q       (copy_q),
        .free_entries   (copy_free),
        .m_axis_tdata   (copy_tdata),
        .m_axis_tuser   (copy_tuser),
        .m_axis_tlast   (copy_tlast),
        .m_axis_tvalid  (copy_tvalid),
        .m_axis_tready  (m_axis_tready)
    );

    // Start in reset
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Hold scan_en low as in functional use, since it opens every clock gate
    always_comb begin
        assume (!scan_en);
    end

    // Compare the stream and the drop count, which are all that leave the pair
    always_comb begin
        assert (written_tdata == copy_tdata);
        assert (written_tuser == copy_tuser);
        assert (written_tlast == copy_tlast);
        assert (written_tvalid == copy_tvalid);
        assert (written_drops == copy_drops);
    end

    // The checks below make the comparison inductive, and a planted copy is judged on the outputs alone.
`ifndef OUTPUTS_ONLY

    // Count engine cycles since the transform was idle
    always_ff @(posedge clk) begin
        if (!written_fht.running) begin
            since_idle <= 6'd0;
        end else if (since_idle != 6'd63) begin
            since_idle <= since_idle + 6'd1;
        end
    end

    // Find the copy's extra run after a reset
    // Its oldest_valid outlives the reset, so its count and engine run for up to 16 cycles while the written
    // transform is idle.
    assign window = copy_fht.oldest_valid && !written_fht.oldest_valid;

    // Hold the extra run to an idle transform
    // No block can be queued before the copy's count wraps, because each carrier takes at most one chip a cycle.
    always_comb begin
        if (window) begin
            assert (!written_fht.feed_valid && !written_fht.older_valid && written_fht.count == 4'd0);
            assert (written_fht.queue_count == 4'd0 && written_fht.full == '0 && !written_fht.group_keep);
            assert (written_fht.older_carrier == written_fht.feed_carrier);
            assert (written_fht.oldest_carrier == written_fht.feed_carrier);
            for (int k = 0; k < 4; k++) begin
                assert (written_fht.chip_index[k] <= copy_fht.count);
            end
        end
    end

    // Compare the control and the stored words
    // Both start from the same words, so every register outside the engine agrees in every cycle.
    always_comb begin
        assert (written_fht.chip_index == copy_fht.chip_index);
        assert (written_fht.fill == copy_fht.fill);
        assert (written_fht.full == copy_fht.full);
        assert (written_fht.queue_entry == copy_fht.queue_entry);
        assert (written_fht.queue_head == copy_fht.queue_head);
        assert (written_fht.queue_count == copy_fht.queue_count);
        assert (written_fht.feed_valid == copy_fht.feed_valid);
        assert (written_fht.feed_carrier == copy_fht.feed_carrier);
        assert (written_fht.feed_buffer == copy_fht.feed_buffer);
        assert (written_fht.older_valid == copy_fht.older_valid);
        assert (written_fht.older_carrier == copy_fht.older_carrier);
        assert (written_fht.oldest_carrier == copy_fht.oldest_carrier);
        assert (written_fht.group_keep == copy_fht.group_keep);
        assert (written_fht.symbol_drops == copy_fht.symbol_drops);
        assert (window || written_fht.oldest_valid == copy_fht.oldest_valid);
        assert (window || written_fht.count == copy_fht.count);
        assert (written_packer.tail == copy_packer.tail);
        assert (written_packer.head == copy_packer.head);
        assert (written_packer.stored == copy_packer.stored);
        assert (written_packer.m_axis_tdata == copy_packer.m_axis_tdata);
    end

    for (genvar k = 0; k < 4; k++) begin : g_buffers_equal
        always_comb begin
            assert (written_fht.g_carrier[k].g_buffer[0].entry == copy_fht.g_carrier[k].g_buffer[0].entry);
            assert (written_fht.g_carrier[k].g_buffer[1].entry == copy_fht.g_carrier[k].g_buffer[1].entry);
        end
    end

    for (genvar e = 0; e < 16; e++) begin : g_entries_equal
        always_comb begin
            assert (written_packer.g_entry[e].word == copy_packer.g_entry[e].word);
        end
    end

    // Tie the count and the valid flags to the engine cycles
    always_comb begin
        assert (written_fht.running || written_fht.count == 4'd0);
        assert (!written_fht.running || since_idle == 6'd63 || written_fht.count == since_idle[3:0]);
        assert (!written_fht.older_valid || since_idle >= 6'd16);
        assert (!written_fht.oldest_valid || since_idle >= 6'd32);
    end

    // Compare each engine register once words of new blocks have filled it
    // The engines may hold different stale words until then. Stage 3 agrees from engine cycle 29, and the
    // first valid symbol leaves at cycle 30.
    always_comb begin
        if (!window) begin
            for (int j = 0; j < 7; j++) begin
                if (since_idle >= 6'(7 - j)) begin
                    assert (written_fht.outer_line[j] == copy_fht.outer_line[j]);
                end
            end
            if (since_idle >= 6'd8) begin
                assert (written_fht.inner_line[1] == copy_fht.inner_line[1]);
            end
            if (since_idle >= 6'd9) begin
                assert (written_fht.inner_line[0] == copy_fht.inner_line[0]);
            end
            if (since_idle >= 6'd10) begin
                assert (written_fht.transform_word == copy_fht.transform_word);
            end
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_stages_equal
        localparam int SPAN = 8 >> s;
        localparam int FIRST = 11 + 16 - (16 >> s) + s;

        for (genvar part = 0; part < 2; part++) begin : g_part
            always_comb begin
                if (!window) begin
                    for (int j = 0; j < SPAN; j++) begin
                        if (since_idle >= 6'(FIRST + SPAN - 1 - j)) begin
                            assert (written_fht.g_stage[s].g_part[part].line[j] == copy_fht.g_stage[s].g_part[part].line[j]);
                        end
                    end
                    if (since_idle >= 6'(FIRST + SPAN)) begin
                        assert (written_fht.g_stage[s].g_part[part].result == copy_fht.g_stage[s].g_part[part].result);
                    end
                end
            end
        end
    end

`endif

endmodule
