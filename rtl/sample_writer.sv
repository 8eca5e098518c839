// Sample writer

module sample_writer (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [31:0]          s_axis_tdata,
    input  logic [2:0]           s_axis_tuser,
    input  logic                 s_axis_tvalid,

    input  logic [3:0]           pend_full,
    input  logic [3:0][8:0]      cfg_delay,
    input  logic [3:0][8:0]      cfg_delay_next,
    output logic                 arrive_valid,
    output logic [1:0]           arrive_carrier,

    output logic [7:0]           bank_csb0,
    output logic [7:0]           bank_addr0,
    output logic [31:0]          bank_din0,

    output logic [3:0][7:0]      input_drops,

    input  logic [3:0]           marker_clear,
    output logic [3:0][8:0]      marker_end,
    output logic [3:0]           marker_valid,

    input  logic [3:0]           gap_clear,
    output logic [3:0][8:0]      gap_end,
    output logic [3:0]           gap_valid
);

    logic            port_valid;
    logic [1:0]      port_carrier;
    logic            port_frame;
    logic [31:0]     port_data;
    logic [3:0][8:0] chip_count;
    logic [8:0]      chip;
    logic [8:0]      reference_end;
    logic            drop;

    // Register the port word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_carrier <= 2'd0;
            port_frame <= 1'b0;
        end else begin
            port_valid <= s_axis_tvalid;
            port_carrier <= s_axis_tuser[1:0];
            port_frame <= s_axis_tuser[2];
        end
    end

    always_ff @(posedge clk) begin
        port_data <= s_axis_tdata;
    end

    // Drop at the pending limit
    assign drop = port_valid & pend_full[port_carrier];
    assign arrive_valid = port_valid & ~pend_full[port_carrier];
    assign arrive_carrier = port_carrier;

    // Decode the bank write
    assign chip = chip_count[port_carrier];
    assign bank_addr0 = {port_carrier, chip[8:3]};
    assign bank_din0 = port_data;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        assign bank_csb0[b] = ~(arrive_valid & (chip[2:0] == 3'(b)));
    end

    // Store markers and gaps as a window end
    // The chip is window chip 8 of the equalized chip whose window ends 7 chips later, so the
    // descrambler compares the stored value with its window end and needs no adder.
    assign reference_end = chip + 9'd7;

    for (genvar k = 0; k < 4; k++) begin : g_carrier
        logic       selected;
        logic [8:0] count;
        logic [7:0] drops;
        logic       mark_valid;
        logic [8:0] mark_end;
        logic       mark_after_gap;
        logic       mark_overtaken;
        logic       gap_held;
        logic       gap_open;
        logic [8:0] gap_chip_end;
        logic       delay_changed;
        logic [8:0] next_end;
        logic [8:0] mark_ahead;
        logic [8:0] gap_ahead;
        logic [9:0] reach_limit;
        logic       mark_lost;
        logic       gap_lost;

        assign selected = port_carrier == 2'(k);

        // Count chips and drops
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= 9'd0;
                drops <= 8'd0;
            end else begin
                if (arrive_valid && selected) begin
                    count <= count + 9'd1;
                end
                if (drop && selected && drops != 8'hFF) begin
                    drops <= drops + 8'd1;
                end
            end
        end

        // Find markers and gaps that a new delay puts behind the window
        // The next equalized chip is chip count, whose window ends at count - DELAY. A stored window end up to
        // DELAY + 7 past it is still reached, the most for a gap whose first chip is not yet written. One behind
        // it would otherwise match 512 chips later, so it is discarded. Only a lower delay can leave one behind
        // while the carrier is idle, as it must be for the write.
        assign delay_changed = cfg_delay_next[k] != cfg_delay[k];
        assign next_end = count - cfg_delay_next[k];
        assign mark_ahead = mark_end - next_end;
        assign gap_ahead = gap_chip_end - next_end;
        assign reach_limit = 10'(cfg_delay_next[k]) + 10'd7;
        assign mark_lost = delay_changed && {1'b0, mark_ahead} > reach_limit;
        assign gap_lost = delay_changed && {1'b0, gap_ahead} > reach_limit;

        // Discard a marker that a later drop overtakes
        // The carrier is muted from the held gap to its next frame start. A marker written after that gap
        // but before this drop would end the mute with the chips after this drop one chip off.
        assign mark_overtaken = drop && selected && gap_held && !gap_clear[k] && !gap_lost && mark_after_gap;

        // Record the frame marker
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                mark_valid <= 1'b0;
                mark_after_gap <= 1'b0;
            end else if (arrive_valid && selected && port_frame) begin
                mark_valid <= 1'b1;
                mark_after_gap <= gap_held && !gap_clear[k] && !gap_lost;
            end else begin
                if (marker_clear[k] || mark_overtaken || mark_lost) begin
                    mark_valid <= 1'b0;
                end
                if (gap_open || gap_clear[k] || gap_lost || mark_overtaken) begin
                    mark_after_gap <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (arrive_valid && selected && port_frame) begin
                mark_end <= reference_end;
            end
        end

        // Hold the first gap after a drop
        // A drop in the cycle that releases or discards the gap opens a new one.
        assign gap_open = drop && selected && (!gap_held || gap_clear[k] || gap_lost);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                gap_held <= 1'b0;
            end else if (gap_open) begin
                gap_held <= 1'b1;
            end else if (gap_clear[k] || gap_lost) begin
                gap_held <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (gap_open) begin
                gap_chip_end <= reference_end;
            end
        end

        assign chip_count[k] = count;
        assign input_drops[k] = drops;
        assign marker_valid[k] = mark_valid;
        assign marker_end[k] = mark_end;
        assign gap_valid[k] = gap_held;
        assign gap_end[k] = gap_chip_end;
    end

endmodule
