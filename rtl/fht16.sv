// Symbol transform

module fht16 (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [1:0]           chip_valid,
    input  logic [1:0][1:0]      chip_carrier,
    input  logic [1:0][12:0]     chip_i,
    input  logic [1:0][12:0]     chip_q,
    input  logic [1:0]           chip_frame,

    input  logic [4:0]           free_entries,
    output logic                 symbol_valid,
    output logic [1:0]           symbol_carrier,
    output logic [3:0]           symbol_code,
    output logic [15:0]          symbol_i,
    output logic [15:0]          symbol_q,

    output logic [15:0]          symbol_drops
);

    // Chip 0 of a block reaches the first stage 10 cycles after it leaves its buffer,
    // and code n leaves the last stage n + 19 cycles later.
    localparam int TRANSFORM_START = 10;
    localparam int LATENCY = TRANSFORM_START + 19;

    logic [3:0]            take;
    logic [3:0]            take_second;
    logic [3:0][25:0]      chip_word;
    logic [3:0][3:0]       position;
    logic [3:0][3:0]       chip_index;
    logic [3:0]            complete;
    logic [3:0]            hand_over;
    logic [3:0]            fill;
    logic [3:0][1:0]       full;
    logic [3:0][1:0][25:0] head;

    logic [7:0][2:0]       queue_entry;
    logic [2:0]            queue_head;
    logic [3:0]            queue_count;
    logic [3:0][2:0]       push_slot;
    logic [2:0]            push_count;
    logic                  pop;

    logic                  feed_valid;
    logic [1:0]            feed_carrier;
    logic                  feed_buffer;
    logic                  older_valid;
    logic [1:0]            older_carrier;
    logic                  oldest_valid;
    logic [1:0]            oldest_carrier;
    logic [3:0]            count;
    logic                  running;
    logic                  boundary;
    logic                  engine_clk;
    logic [25:0]           feed_word;
    logic [6:0][25:0]      outer_line;
    logic [1:0][25:0]      inner_line;
    logic                  outer_pass;
    logic                  inner_pass;
    logic [1:0]            inner_index;
    logic [25:0]           outer_word;
    logic [25:0]           reversed_word;
    logic [25:0]           transform_word;
    logic [4:0][1:0][16:0] stage_data;

    logic [3:0]            code;
    logic                  from_oldest;
    logic                  word_valid;
    logic                  group_start;
    logic                  room;
    logic                  group_keep;

    // Match each carrier to its slot
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            take_second[k] = chip_valid[1] && chip_carrier[1] == 2'(k);
            take[k] = take_second[k] || (chip_valid[0] && chip_carrier[0] == 2'(k));
            if (take_second[k]) begin
                chip_word[k] = {chip_q[1], chip_i[1]};
                position[k] = chip_frame[1] ? 4'd0 : chip_index[k];
            end else begin
                chip_word[k] = {chip_q[0], chip_i[0]};
                position[k] = chip_frame[0] ? 4'd0 : chip_index[k];
            end
        end
    end

    // Hand a full buffer over when its partner is free
    // A symbol that completes while the partner is still full is lost. The input rate never allows it.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            complete[k] = take[k] && position[k] == 4'd15;
            hand_over[k] = complete[k] && !full[k][!fill[k]];
        end
    end

    // Count the chips of each symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_index <= '0;
            fill <= '0;
            full <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (take[k]) begin
                    chip_index[k] <= position[k] + 4'd1;
                end
                if (hand_over[k]) begin
                    full[k][fill[k]] <= 1'b1;
                    fill[k] <= !fill[k];
                end
            end
            if (feed_valid && count == 4'd15) begin
                full[feed_carrier][feed_buffer] <= 1'b0;
            end
        end
    end

    // Collect chips in shift buffers
    for (genvar k = 0; k < 4; k++) begin : g_carrier
        for (genvar b = 0; b < 2; b++) begin : g_buffer
            logic              shift;
            logic              buffer_clk;
            logic [15:0][25:0] entry;

            assign shift = (take[k] && fill[k] == 1'(b))
                         || (feed_valid && feed_carrier == 2'(k) && feed_buffer == 1'(b));

            clock_gate u_buffer_gate (
                .clk         (clk),
                .enable      (shift),
                .test_enable (scan_en),
                .gated_clk   (buffer_clk)
            );

            always_ff @(posedge buffer_clk) begin
                entry <= {chip_word[k], entry[15:1]};
            end

            assign head[k][b] = entry[0];
        end
    end

    // Queue full buffers in completion order
    always_comb begin
        push_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
            push_slot[k] = queue_head + queue_count[2:0] + push_count;
            push_count = push_count + {2'd0, hand_over[k]};
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (hand_over[k]) begin
                queue_entry[push_slot[k]] <= {2'(k), fill[k]};
            end
        end
    end

    // Start a block on the 16-cycle grid
    assign running = feed_valid || older_valid || oldest_valid;
    assign boundary = !running || count == 4'd15;
    assign pop = boundary && queue_count != 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_count <= 4'd0;
            count <= 4'd0;
            feed_valid <= 1'b0;
            feed_carrier <= 2'd0;
            feed_buffer <= 1'b0;
            older_valid <= 1'b0;
            older_carrier <= 2'd0;
            oldest_valid <= 1'b0;
            oldest_carrier <= 2'd0;
        end else begin
            queue_head <= queue_head + {2'd0, pop};
            queue_count <= queue_count + {1'b0, push_count} - {3'd0, pop};
            count <= running ? count + 4'd1 : 4'd0;
            if (boundary) begin
                feed_valid <= pop;
                if (pop) begin
                    feed_carrier <= queue_entry[queue_head][2:1];
                    feed_buffer <= queue_entry[queue_head][0];
                end
                older_valid <= feed_valid;
                older_carrier <= feed_carrier;
                oldest_valid <= older_valid;
                oldest_carrier <= older_carrier;
            end
        end
    end

    // Run the engine while a block is in flight
    clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Reverse the chip order of each block
    // Feed the transform in bit-reversed order so that it delivers codes 0 to 15 in order. The two
    // exchanges (index bits 3 with 0, then 2 with 1) each pass a chip or hold it in a line of 7 or 2.
    assign feed_word = head[feed_carrier][feed_buffer];
    assign outer_pass = count[3] && !count[0];
    assign inner_index = 2'((count - 4'd7) >> 1);
    assign inner_pass = inner_index[1] && !inner_index[0];
    assign outer_word = outer_pass ? feed_word : outer_line[0];
    assign reversed_word = inner_pass ? outer_word : inner_line[0];

    always_ff @(posedge engine_clk) begin
        for (int j = 0; j < 6; j++) begin
            outer_line[j] <= outer_line[j + 1];
        end
        outer_line[6] <= outer_pass ? outer_line[0] : feed_word;
        inner_line[0] <= inner_line[1];
        inner_line[1] <= inner_pass ? inner_line[0] : outer_word;
        transform_word <= reversed_word;
    end

    assign stage_data[0][0] = 17'(signed'(transform_word[12:0]));
    assign stage_data[0][1] = 17'(signed'(transform_word[25:13]));

    // Transform in four delay-feedback stages
    // Stage s pairs chips 8 >> s apart, and each stage adds its span plus one register of delay.
    for (genvar s = 0; s < 4; s++) begin : g_stage
        localparam int SPAN = 8 >> s;
        localparam int WIDTH = 14 + s;
        localparam int LOW = WIDTH / 2;
        localparam logic [3:0] OFFSET = 4'(TRANSFORM_START + 16 - (16 >> s) + s);

        logic second_half;

        assign second_half = 1'((count - OFFSET) >> (3 - s));

        for (genvar part = 0; part < 2; part++) begin : g_part
            logic [WIDTH-1:0]           incoming;
            logic [WIDTH-1:0]           delayed;
            logic [LOW:0]               sum_low;
            logic [WIDTH-LOW-1:0]       sum_high;
            logic [WIDTH-LOW-1:0]       sum_high_carry;
            logic [LOW:0]               difference_low;
            logic [WIDTH-LOW-1:0]       difference_high;
            logic [WIDTH-LOW-1:0]       difference_high_carry;
            logic [WIDTH-1:0]           sum;
            logic [WIDTH-1:0]           difference;
            logic [SPAN-1:0][WIDTH-1:0] line;
            logic [WIDTH-1:0]           result;

            assign incoming = WIDTH'(signed'(stage_data[s][part][WIDTH-2:0]));
            assign delayed = line[0];

            // Add and subtract with carry select
            // Form the upper half for both carries and pick it by the lower carry out, because a
            // 17-bit ripple carry does not fit the period at the slow corner.
            assign sum_low = {1'b0, delayed[LOW-1:0]} + {1'b0, incoming[LOW-1:0]};
            assign sum_high = delayed[WIDTH-1:LOW] + incoming[WIDTH-1:LOW];
            assign sum_high_carry = delayed[WIDTH-1:LOW] + incoming[WIDTH-1:LOW] + 1'b1;
            assign sum = {sum_low[LOW] ? sum_high_carry : sum_high, sum_low[LOW-1:0]};

            assign difference_low = {1'b0, delayed[LOW-1:0]} + {1'b0, ~incoming[LOW-1:0]} + 1'b1;
            assign difference_high = delayed[WIDTH-1:LOW] + ~incoming[WIDTH-1:LOW];
            assign difference_high_carry = delayed[WIDTH-1:LOW] + ~incoming[WIDTH-1:LOW] + 1'b1;
            assign difference = {difference_low[LOW] ? difference_high_carry : difference_high,
                                 difference_low[LOW-1:0]};

            // Pass the first half into the line and the second half through the butterfly
            always_ff @(posedge engine_clk) begin
                for (int j = 0; j < SPAN - 1; j++) begin
                    line[j] <= line[j + 1];
                end
                line[SPAN - 1] <= second_half ? difference : incoming;
                result <= second_half ? sum : delayed;
            end

            assign stage_data[s + 1][part] = 17'(signed'(result));
        end
    end

    // Pick the block that owns each code
    // Codes 0 to 2 leave in the period after the block was fed and codes 3 to 15 in the one after that.
    assign code = count - 4'(LATENCY);
    assign from_oldest = code >= 4'(32 - LATENCY);
    assign word_valid = code != 4'd0 && (from_oldest ? oldest_valid : older_valid);
    assign group_start = older_valid && code == 4'd1;
    assign room = free_entries >= 5'd15;

    assign symbol_valid = word_valid && (group_start ? room : group_keep);
    assign symbol_carrier = from_oldest ? oldest_carrier : older_carrier;
    assign symbol_code = code;
    assign symbol_i = stage_data[4][0][16:1];
    assign symbol_q = stage_data[4][1][16:1];

    // Drop a whole group when the packer lacks room
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_keep <= 1'b0;
            symbol_drops <= 16'd0;
        end else if (group_start) begin
            group_keep <= room;
            if (!room && symbol_drops != 16'hFFFF) begin
                symbol_drops <= symbol_drops + 16'd1;
            end
        end
    end

endmodule
