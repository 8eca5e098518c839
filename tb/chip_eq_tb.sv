// chip_eq top-level testbench

module chip_eq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import chip_eq_tb_pkg::*;

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic s_axil_aclk;
  logic s_axil_aresetn;

  // Sample stream
  logic [31:0] s_axis_tdata;
  logic [2:0] s_axis_tuser;
  logic s_axis_tvalid;

  // Symbol stream
  logic [31:0] m_axis_tdata;
  logic [5:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  // Register port
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  // Scan
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name;
  string next_test;
  longint watchdog_start;
  real period_ns;
  real half_period;
  real sample_margin;
  longint cycle;
  longint lite_cycle;
  longint watchdog_cycles;
  int error_count;
  int fail_limit = 10;
  event core_sample;
  event lite_sample;

  // Random streams
  localparam int STREAM_TRAFFIC = 0;
  localparam int STREAM_READY = 1;
  localparam int STREAM_TEST = 2;
  localparam int STREAM_LITE = 3;
  logic [31:0] random_state [4];

  // Register model
  int register_delay [CARRIERS];
  int register_gain [CARRIERS];
  logic [17:0] register_scramble [CARRIERS];
  int register_code [CARRIERS];
  int coefficient_i [CARRIERS][TAPS];
  int coefficient_q [CARRIERS][TAPS];
  bit coefficient_known [CARRIERS][TAPS];
  int code_of_state [logic [17:0]];
  int writes_accepted;
  int writes_since_reset;

  // Register port agents
  localparam int REQUEST_BEGIN = 0;
  localparam int REQUEST_COMPLETE = 1;
  localparam int REQUEST_COLLECT = 2;
  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit take_response;
    bit present_now;
    int patience;
    bit check;
  } lite_request_t;
  lite_request_t write_requests [$];
  lite_request_t read_requests [$];
  int write_tickets = 0;
  int write_done = 0;
  int read_tickets = 0;
  int read_done = 0;
  longint write_accepted_cycle;
  longint read_accepted_cycle;
  logic [1:0] write_expected;
  logic [1:0] write_response;
  logic [31:0] read_data;
  logic [1:0] read_response;

  // Bank model
  logic [31:0] bank_word [CARRIERS][CHIPS];
  bit bank_known [CARRIERS][CHIPS];
  pattern_tag_t bank_tag [CARRIERS][CHIPS];

  // Writer and scheduler model
  bit port_valid;
  int port_carrier;
  logic [31:0] port_data;
  bit port_marker;
  pattern_tag_t port_tag;
  int sync_edges;
  bit reference_in_reset;
  bit revision_b;
  int chip_counter [CARRIERS];
  int input_drops [CARRIERS];
  int pending [CARRIERS];
  int head_chip [CARRIERS];
  int read_pointer [CARRIERS][2];
  longint arrival [CARRIERS][$];
  bit marker_valid [CARRIERS];
  int marker_chip [CARRIERS];
  bit marker_after_gap [CARRIERS];
  longint retire_log_cycle [CARRIERS][$];
  int retire_log_reference [CARRIERS][$];
  int retire_log_marker [CARRIERS][$];
  bit gap_held [CARRIERS];
  longint gap_free_cycle [CARRIERS];
  longint frame_start_cycle [CARRIERS];
  int gap_chip [CARRIERS];
  bit muted [CARRIERS];
  bit core_reset_pulse;
  int core_samples_in_reset;
  int lite_samples_in_core_reset;
  int lite_samples_in_lite_reset;

  // Descrambler and transform model
  int frame_code [CARRIERS];
  int frame_index [CARRIERS];
  int symbol_index [CARRIERS];
  int symbol_i [CARRIERS][16];
  int symbol_q [CARRIERS][16];
  bit symbol_known [CARRIERS];
  bit symbol_muted [CARRIERS];
  pattern_tag_t symbol_tag [CARRIERS][16];
  int symbol_frame_index [CARRIERS][16];
  int group_number [CARRIERS];
  symbol_group_t expected_groups [CARRIERS][$];

  // Model statistics
  int collisions;
  int dual_retires;
  int max_pending [CARRIERS];
  int saturated_chips;
  int retired_chips;
  int overflow_chips;
  int emitted_groups;
  int muted_groups;
  int verified_codes [16];
  int verified_groups;
  int verified_full_scale;
  int verified_saturated;

  // Symbol monitor
  bit checks_armed;
  logic [80:0] settled_outputs;
  logic [1:0] settled_resets;
  bit reset_since_fall;
  bit allow_group_drops;
  int next_code [CARRIERS];
  logic [14:0][31:0] collected [CARRIERS];
  bit stall_seen;
  logic [31:0] stall_data;
  logic [5:0] stall_user;
  logic stall_last;
  int groups_compared;
  int carrier_groups_compared [CARRIERS];
  int groups_unchecked;
  int groups_dropped;
  int symbol_drops;
  longint group_cycles [CARRIERS][$];
  int matched_groups [CARRIERS][$];

  // Traffic plan
  bit traffic_on [CARRIERS];
  int traffic_phase [CARRIERS];
  bit traffic_hold [CARRIERS];
  longint traffic_due [CARRIERS][$];
  int marker_interval [CARRIERS];
  bit marker_next [CARRIERS];
  int marker_words [CARRIERS][$];
  int words_sent [CARRIERS];
  int pattern_mode [CARRIERS];
  bit pattern_exact [CARRIERS];
  int pattern_position [CARRIERS];
  int pattern_code [CARRIERS];
  int pattern_frame_code [CARRIERS];
  pattern_symbol_t pattern_symbols [CARRIERS][$];
  int sample_limit;
  int flood_carrier;
  int script_carrier [longint];
  bit script_marker [longint];
  pattern_tag_t driven_tag;
  int ready_percent;

  // Reporting

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: [%0d] %s: %s", cycle, test_name, message);
    if (error_count >= fail_limit) begin
      $display("BENCH FAIL: stopped after %0d failed checks", error_count);
      $finish;
    end
  endfunction

  // Xorshift32 per stream
  function automatic logic [31:0] next_random(int stream);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(next_random(stream) % 32'(high - low + 1));
  endfunction

  // Clocks

  // Toggle the lite clock on every core rising edge. Outputs are sampled a tenth of a period before each rising
  // edge, where the SRAM read data and every output have settled.
  initial begin
    period_ns = 13.0208;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    sample_margin = period_ns / 10.0;
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    cycle = 0;
    lite_cycle = 0;
    forever begin
      #(half_period - sample_margin);
      cycle++;
      if (!s_axil_aclk)
        lite_cycle++;
      -> core_sample;
      if (!s_axil_aclk)
        -> lite_sample;
      #(sample_margin);
      clk = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #(half_period);
      clk = 1'b0;
    end
  end

  // Watchdog
  always @(core_sample) begin
    if (cycle - watchdog_start > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // Reference model

  function automatic int wrap_chip(int chip);
    return ((chip % CHIPS) + CHIPS) % CHIPS;
  endfunction

  function automatic void initialize_reference();
    for (int k = 0; k < CARRIERS; k++) begin
      for (int t = 0; t < TAPS; t++) begin
        coefficient_i[k][t] = 0;
        coefficient_q[k][t] = 0;
        coefficient_known[k][t] = 1'b0;
      end
      for (int c = 0; c < CHIPS; c++) begin
        bank_word[k][c] = '0;
        bank_known[k][c] = 1'b0;
        bank_tag[k][c] = '0;
      end
      max_pending[k] = 0;
      group_number[k] = 0;
      group_cycles[k].delete();
      matched_groups[k].delete();
      traffic_on[k] = 1'b0;
      traffic_phase[k] = 5 * k;
      traffic_hold[k] = 1'b0;
      traffic_due[k].delete();
      marker_interval[k] = 0;
      marker_next[k] = 1'b0;
      marker_words[k].delete();
      words_sent[k] = 0;
      pattern_mode[k] = PATTERN_OFF;
      pattern_exact[k] = 1'b1;
      pattern_position[k] = 0;
      pattern_code[k] = 4 * k;
      pattern_frame_code[k] = 0;
      pattern_symbols[k].delete();
      carrier_groups_compared[k] = 0;
      gap_held[k] = 1'b0;
      muted[k] = 1'b0;
    end
    for (int n = 0; n < 16; n++)
      verified_codes[n] = 0;
    verified_groups = 0;
    verified_full_scale = 0;
    verified_saturated = 0;
    muted_groups = 0;
    core_reset_pulse = 1'b0;
    reset_since_fall = 1'b0;
    code_of_state[scramble_state(0)] = 0;
    writes_accepted = 0;
    writes_since_reset = 0;
    collisions = 0;
    dual_retires = 0;
    saturated_chips = 0;
    retired_chips = 0;
    overflow_chips = 0;
    emitted_groups = 0;
    groups_compared = 0;
    groups_unchecked = 0;
    groups_dropped = 0;
    allow_group_drops = 1'b0;
    checks_armed = 1'b0;
    stall_seen = 1'b0;
    sample_limit = 100;
    flood_carrier = -1;
    ready_percent = 100;
    driven_tag = '0;
    symbol_drops = 0;
    settled_resets = 2'b00;
    for (int k = 0; k < CARRIERS; k++)
      marker_valid[k] = 1'b0;
    reference_in_reset = 1'b1;
    reset_reference();
  endfunction

  // Reset all but banks and coefficients
  function automatic void reset_reference();
    for (int k = 0; k < CARRIERS; k++) begin
      if (marker_valid[k] && !reference_in_reset)
        fail($sformatf("stimulus leaves an unused marker on carrier %0d at a core reset", k));

      // Keep resets away from a gap, whose fate at a core reset the interface leaves open
      if ((gap_held[k] || muted[k]) && !reference_in_reset)
        fail($sformatf("stimulus leaves carrier %0d muted or with a gap at a core reset", k));
      register_delay[k] = 0;
      register_gain[k] = 0;
      register_scramble[k] = 18'h00001;
      register_code[k] = 0;
      chip_counter[k] = 0;
      input_drops[k] = 0;
      pending[k] = 0;
      head_chip[k] = 0;
      read_pointer[k][0] = 0;
      read_pointer[k][1] = 0;
      arrival[k].delete();
      marker_valid[k] = 1'b0;
      marker_chip[k] = 0;
      marker_after_gap[k] = 1'b0;
      retire_log_cycle[k].delete();
      retire_log_reference[k].delete();
      retire_log_marker[k].delete();
      gap_held[k] = 1'b0;
      gap_free_cycle[k] = 0;
      frame_start_cycle[k] = -100;
      muted[k] = 1'b0;
      frame_code[k] = 0;
      frame_index[k] = 0;
      symbol_index[k] = 0;
      symbol_known[k] = 1'b1;
      symbol_muted[k] = 1'b0;
      expected_groups[k].delete();
      next_code[k] = 1;
    end
    port_valid = 1'b0;
    sync_edges = 0;
    symbol_drops = 0;
    reference_in_reset = 1'b1;
  endfunction

  function automatic int window_start(int carrier);
    return wrap_chip(head_chip[carrier] - 15 - register_delay[carrier]);
  endfunction

  function automatic int first_bank(int carrier, int half);
    return (window_start(carrier) + 2 * read_pointer[carrier][half]) % 8;
  endfunction

  // Pairs overlap at first-bank distance 0, 1 or 7
  function automatic bit reads_overlap(int carrier_a, int half_a, int carrier_b, int half_b);
    int distance;
    distance = (first_bank(carrier_b, half_b) - first_bank(carrier_a, half_a) + 8) % 8;
    return distance == 0 || distance == 1 || distance == 7;
  endfunction

  // Check a symbol of a clean pattern group against the amplitudes that built it
  function automatic void check_pattern_symbol(int carrier, int code, pattern_symbol_t pattern, int value_i,
                                               int value_q);
    int amplitude_i;
    int amplitude_q;
    bit good;
    amplitude_i = int'(signed'(pattern.amplitude_i[code]));
    amplitude_q = int'(signed'(pattern.amplitude_q[code]));
    case (int'(pattern.mode))
      PATTERN_FULL: begin
        good = value_i == amplitude_i * FULL_SCALE_SYMBOL && value_q == amplitude_q * FULL_SCALE_SYMBOL;
      end
      PATTERN_SATURATE: begin
        good = near_saturated(value_i, amplitude_i) && near_saturated(value_q, amplitude_q);
      end
      default: begin
        good = value_i == 16 * amplitude_i && value_q == 16 * amplitude_q;
      end
    endcase
    if (!good)
      fail($sformatf("reference check: carrier %0d code %0d of a pattern with amplitudes %0d,%0d gives %0d,%0d",
                     carrier, code, amplitude_i, amplitude_q, value_i, value_q));
  endfunction

  // Saturated chips leave at most 8 on codes and axes without amplitude
  function automatic bit near_saturated(int value, int amplitude);
    if (amplitude == 0)
      return value >= -8 && value <= 8;
    return amplitude * value >= SATURATED_SYMBOL_MIN && amplitude * value <= SATURATED_SYMBOL_MAX;
  endfunction

  // Emit one symbol group
  function automatic void emit_group(int carrier);
    symbol_group_t group;
    pattern_symbol_t pattern;
    pattern_tag_t first;
    int number;
    int row;
    int sum_i;
    int sum_q;
    int value_i;
    int value_q;
    bit clean;

    // Send nothing for a symbol that holds a muted chip
    if (symbol_muted[carrier]) begin
      muted_groups++;
      return;
    end

    // Find a symbol that its pattern predicts exactly
    first = symbol_tag[carrier][0];
    clean = symbol_known[carrier] && first.valid && int'(first.symbol) < pattern_symbols[carrier].size();
    for (int i = 0; i < 16; i++) begin
      pattern_tag_t tag;
      tag = symbol_tag[carrier][i];
      if (!tag.valid || tag.symbol != first.symbol || int'(tag.position) != symbol_frame_index[carrier][i]
          || int'(tag.position) % 16 != i)
        clean = 1'b0;
    end
    pattern = '0;
    if (clean) begin
      number = int'(first.symbol);
      pattern = pattern_symbols[carrier][number];
      clean = pattern.exact;
    end

    group.carrier = 2'(carrier);
    group.known = symbol_known[carrier];
    group.number = 32'(group_number[carrier]);
    group_number[carrier]++;
    for (int code = 1; code <= CODES; code++) begin
      row = bit_reverse4(code);
      sum_i = 0;
      sum_q = 0;
      for (int i = 0; i < 16; i++) begin
        sum_i += hadamard_sign(row, i) * symbol_i[carrier][i];
        sum_q += hadamard_sign(row, i) * symbol_q[carrier][i];
      end
      value_i = sum_i >>> 1;
      value_q = sum_q >>> 1;
      if (value_i > 32767 || value_i < -32768 || value_q > 32767 || value_q < -32768)
        fail($sformatf("reference check: carrier %0d code %0d symbol %0d,%0d is beyond 16 bits", carrier, code,
                       value_i, value_q));
      group.words[code - 1] = {16'(value_q), 16'(value_i)};
      if (clean) begin
        check_pattern_symbol(carrier, code, pattern, value_i, value_q);
        if (pattern.amplitude_i[code] != 0 || pattern.amplitude_q[code] != 0)
          verified_codes[code]++;
      end
    end
    if (clean)
      verified_groups++;
    if (clean && int'(pattern.mode) == PATTERN_FULL)
      verified_full_scale++;
    if (clean && int'(pattern.mode) == PATTERN_SATURATE)
      verified_saturated++;
    emitted_groups++;
    expected_groups[carrier].push_back(group);
  endfunction

  // Retire the oldest pending chip
  function automatic void retire_chip(int carrier);
    int window_end;
    int reference;
    int chip;
    int sum_i;
    int sum_q;
    int sample_i;
    int sample_q;
    int tap_i;
    int tap_q;
    int value_i;
    int value_q;
    int code_i;
    int code_q;
    int descrambled_i;
    int descrambled_q;
    int slot;
    bit known;
    bit frame_start;
    logic [31:0] word;

    window_end = wrap_chip(head_chip[carrier] - register_delay[carrier]);
    known = 1'b1;
    sum_i = 0;
    sum_q = 0;
    for (int t = 0; t < TAPS; t++) begin
      chip = wrap_chip(window_end - 15 + t / 2);
      word = bank_word[carrier][chip];
      known &= bank_known[carrier][chip] & coefficient_known[carrier][t];
      sample_i = sign_extend8(t % 2 == 0 ? word[7:0] : word[23:16]);
      sample_q = sign_extend8(t % 2 == 0 ? word[15:8] : word[31:24]);
      tap_i = coefficient_i[carrier][t];
      tap_q = coefficient_q[carrier][t];
      sum_i += sample_i * tap_i - sample_q * tap_q;
      sum_q += sample_i * tap_q + sample_q * tap_i;
    end
    value_i = round_saturate(sum_i, register_gain[carrier]);
    value_q = round_saturate(sum_q, register_gain[carrier]);
    if (known && (value_i == 2047 || value_i == -2048 || value_q == 2047 || value_q == -2048))
      saturated_chips++;
    retired_chips++;

    // Compare the reference chip with the stored marker
    reference = wrap_chip(window_end - REFERENCE_LAG);
    frame_start = marker_valid[carrier] && marker_chip[carrier] == reference;
    retire_log_cycle[carrier].push_back(cycle);
    retire_log_reference[carrier].push_back(reference);
    retire_log_marker[carrier].push_back(marker_valid[carrier] ? marker_chip[carrier] : -1);
    if (retire_log_cycle[carrier].size() > 8) begin
      void'(retire_log_cycle[carrier].pop_front());
      void'(retire_log_reference[carrier].pop_front());
      void'(retire_log_marker[carrier].pop_front());
    end

    // Mute from the first chip after a gap until a frame start
    // The interface does not say which wins when that chip is also marked, so stimulus must avoid it.
    if (gap_held[carrier] && gap_chip[carrier] == reference) begin
      if (frame_start)
        fail($sformatf("stimulus marks the first chip after a gap on carrier %0d", carrier));
      gap_held[carrier] = 1'b0;
      muted[carrier] = 1'b1;
      gap_free_cycle[carrier] = cycle + RELEASE_LAG;
    end
    if (frame_start) begin
      marker_valid[carrier] = 1'b0;
      if (marker_after_gap[carrier])
        frame_start_cycle[carrier] = cycle;
      muted[carrier] = 1'b0;
      frame_code[carrier] = register_code[carrier];
      frame_index[carrier] = 0;
      symbol_index[carrier] = 0;
    end

    // Multiply by the conjugate code
    if (frame_code[carrier] < 0) begin
      known = 1'b0;
      code_i = 1;
      code_q = 1;
    end else begin
      code_i = scramble_i(frame_code[carrier], frame_index[carrier]);
      code_q = scramble_q(frame_code[carrier], frame_index[carrier]);
    end

    // Saturate +4096, the one result beyond 13 bits
    descrambled_i = value_i * code_i + value_q * code_q;
    descrambled_q = value_q * code_i - value_i * code_q;
    if (descrambled_i > 4095 || descrambled_q > 4095)
      overflow_chips++;
    if (descrambled_i > 4095)
      descrambled_i = 4095;
    if (descrambled_q > 4095)
      descrambled_q = 4095;

    // Collect into the symbol
    slot = symbol_index[carrier];
    if (slot == 0) begin
      symbol_known[carrier] = 1'b1;
      symbol_muted[carrier] = 1'b0;
    end
    symbol_known[carrier] &= known;
    symbol_muted[carrier] |= muted[carrier];
    symbol_i[carrier][slot] = descrambled_i;
    symbol_q[carrier][slot] = descrambled_q;
    symbol_tag[carrier][slot] = known ? bank_tag[carrier][reference] : '0;
    symbol_frame_index[carrier][slot] = frame_index[carrier];
    frame_index[carrier]++;
    symbol_index[carrier] = (slot + 1) % 16;
    if (slot == 15)
      emit_group(carrier);
  endfunction

  // Refuse stimulus that writes a marker within ten cycles of the use of another, because the outcome then
  // depends on the cycle in which the compare is made.
  function automatic void check_marker_timing(int carrier, int chip);
    for (int i = 0; i < retire_log_cycle[carrier].size(); i++) begin
      if (cycle - retire_log_cycle[carrier][i] <= 10
          && (retire_log_reference[carrier][i] == chip
              || retire_log_reference[carrier][i] == retire_log_marker[carrier][i]))
        fail($sformatf("stimulus writes a marker on carrier %0d too close to the use of another", carrier));
    end
  endfunction

  // Hold a released gap at the writer until its chip reaches the descrambler
  function automatic bit writer_holds_gap(int carrier);
    return gap_held[carrier] || cycle < gap_free_cycle[carrier];
  endfunction

  // Refuse a drop under a held gap soon after the frame start of a marker written after that gap. The design may
  // still hold the marker that the reference has used, and the drop would then discard it.
  function automatic void check_gap_timing(int carrier);
    if (writer_holds_gap(carrier) && cycle - frame_start_cycle[carrier] <= 10)
      fail($sformatf("stimulus drops a word of carrier %0d under a held gap too close to a frame start", carrier));
  endfunction

  // Step the reference one edge
  function automatic void step_reference();
    int ranked [CARRIERS];
    int ranked_count;
    int request_carrier [8];
    int request_half [8];
    int request_count;
    int first;
    int second;
    bit blocked;
    int retiring [$];
    bit arrive;
    bit drop;

    // Take a pulse between two samples as a reset
    if (!rst_n || core_reset_pulse) begin
      reset_reference();
      core_reset_pulse = 1'b0;
      if (!rst_n)
        return;
    end
    reference_in_reset = 1'b0;

    // Rank carriers by age
    ranked_count = 0;
    for (int k = 0; k < CARRIERS; k++) begin
      if (pending[k] > 0) begin
        int position;
        position = ranked_count;
        while (position > 0 && arrival[ranked[position - 1]][0] > arrival[k][0]) begin
          ranked[position] = ranked[position - 1];
          position--;
        end
        ranked[position] = k;
        ranked_count++;
      end
    end

    // Form requests in rank order
    request_count = 0;
    for (int r = 0; r < ranked_count; r++) begin
      for (int half = 0; half < 2; half++) begin
        if (read_pointer[ranked[r]][half] < 4) begin
          request_carrier[request_count] = ranked[r];
          request_half[request_count] = half;
          request_count++;
        end
      end
    end

    // Grant two reads. In revision B, carrier 0 with three or more pending chips and a request takes the first grant,
    // on half 0 while that half has reads left and on half 1 after it (specification, section Revision B).
    first = request_count > 0 ? 0 : -1;
    if (revision_b && pending[0] >= 3) begin
      for (int r = request_count - 1; r >= 0; r--) begin
        if (request_carrier[r] == 0)
          first = r;
      end
    end
    second = -1;
    blocked = 1'b0;
    if (first >= 0) begin
      for (int r = 0; r < request_count; r++) begin
        if (r != first && request_half[r] != request_half[first] && second < 0) begin
          if (reads_overlap(request_carrier[first], request_half[first], request_carrier[r], request_half[r])) begin
            if (request_carrier[r] != request_carrier[first])
              blocked = 1'b1;
          end else begin
            second = r;
          end
        end
      end
    end
    if (blocked)
      collisions++;
    if (first >= 0)
      read_pointer[request_carrier[first]][request_half[first]]++;
    if (second >= 0)
      read_pointer[request_carrier[second]][request_half[second]]++;

    // Judge the port word before retirement
    arrive = 1'b0;
    drop = 1'b0;
    if (port_valid) begin
      if (pending[port_carrier] >= PENDING_LIMIT)
        drop = 1'b1;
      else
        arrive = 1'b1;
    end

    // Retire finished chips
    for (int k = 0; k < CARRIERS; k++) begin
      if (pending[k] > 0 && read_pointer[k][0] == 4 && read_pointer[k][1] == 4)
        retiring.push_back(k);
    end
    if (retiring.size() > 1)
      dual_retires++;
    foreach (retiring[i]) begin
      int k;
      k = retiring[i];
      retire_chip(k);
      pending[k]--;
      head_chip[k] = wrap_chip(head_chip[k] + 1);
      read_pointer[k][0] = 0;
      read_pointer[k][1] = 0;
      void'(arrival[k].pop_front());
    end

    // Write or drop the port word. The counter value at a drop is the first chip after the gap.
    if (drop && input_drops[port_carrier] < 255)
      input_drops[port_carrier]++;
    if (drop)
      check_gap_timing(port_carrier);
    if (drop && !writer_holds_gap(port_carrier)) begin
      gap_held[port_carrier] = 1'b1;
      gap_chip[port_carrier] = chip_counter[port_carrier];
      marker_after_gap[port_carrier] = 1'b0;
    end else if (drop && marker_valid[port_carrier] && marker_after_gap[port_carrier]) begin

      // Discard a marker written since the held gap, so that the mute lasts until a later marker
      marker_valid[port_carrier] = 1'b0;
      note($sformatf("carrier %0d drop at chip %0d discards the marker of chip %0d", port_carrier,
                     chip_counter[port_carrier], marker_chip[port_carrier]));
    end
    if (arrive) begin
      int chip;
      chip = chip_counter[port_carrier];
      bank_word[port_carrier][chip] = port_data;
      bank_known[port_carrier][chip] = 1'b1;
      bank_tag[port_carrier][chip] = port_tag;
      chip_counter[port_carrier] = wrap_chip(chip + 1);
      if (port_marker) begin
        check_marker_timing(port_carrier, chip);
        marker_valid[port_carrier] = 1'b1;
        marker_chip[port_carrier] = chip;
        marker_after_gap[port_carrier] = writer_holds_gap(port_carrier);
      end
      arrival[port_carrier].push_back(cycle);
      pending[port_carrier]++;
      if (pending[port_carrier] > max_pending[port_carrier])
        max_pending[port_carrier] = pending[port_carrier];
    end

    // Capture the next port word. Words on the first two edges after reset are ignored.
    port_valid = s_axis_tvalid && sync_edges >= 2;
    port_carrier = int'(s_axis_tuser[1:0]);
    port_data = s_axis_tdata;
    port_marker = s_axis_tuser[2];
    port_tag = driven_tag;
    if (sync_edges < 2)
      sync_edges++;
  endfunction

  function automatic bit reference_idle();
    bit idle;
    idle = !port_valid;
    for (int k = 0; k < CARRIERS; k++)
      idle &= pending[k] == 0;
    return idle;
  endfunction

  function automatic bit carrier_idle(int carrier);
    return pending[carrier] == 0 && !(port_valid && port_carrier == carrier) && traffic_due[carrier].size() == 0;
  endfunction

  // Symbol monitor

  function automatic string format_symbol(logic [31:0] word);
    return $sformatf("%0d,%0d", $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  function automatic void compare_group(int carrier, symbol_group_t expected);
    if (!expected.known) begin
      groups_unchecked++;
      return;
    end
    groups_compared++;
    carrier_groups_compared[carrier]++;
    for (int code = 1; code <= CODES; code++) begin
      if (collected[carrier][code - 1] !== expected.words[code - 1]) begin
        fail($sformatf("carrier %0d group %0d code %0d is %s, expected %s", carrier, expected.number, code,
                       format_symbol(collected[carrier][code - 1]), format_symbol(expected.words[code - 1])));
        return;
      end
    end
    matched_groups[carrier].push_back(int'(expected.number));
  endfunction

  // Match a finished group
  function automatic void finish_group(int carrier);
    symbol_group_t expected;
    int match;

    group_cycles[carrier].push_back(cycle);
    if (expected_groups[carrier].size() == 0) begin
      fail($sformatf("carrier %0d sent a group that no input explains", carrier));
      return;
    end
    if (!allow_group_drops) begin
      expected = expected_groups[carrier].pop_front();
      compare_group(carrier, expected);
      return;
    end

    // Skip groups that the queue dropped
    match = -1;
    for (int i = 0; i < expected_groups[carrier].size() && match < 0; i++) begin
      if (!expected_groups[carrier][i].known) begin
        fail($sformatf("stimulus has an undefined group of carrier %0d where groups may drop", carrier));
        match = i;
      end else if (expected_groups[carrier][i].words === collected[carrier]) begin
        match = i;
      end
    end
    if (match < 0) begin
      expected = expected_groups[carrier].pop_front();
      compare_group(carrier, expected);
      return;
    end
    groups_dropped += match;
    symbol_drops += match;
    for (int i = 0; i < match; i++)
      void'(expected_groups[carrier].pop_front());
    expected = expected_groups[carrier].pop_front();
    compare_group(carrier, expected);
  endfunction

  function automatic void take_symbol_word();
    int carrier;
    int code;
    carrier = int'(m_axis_tuser[5:4]);
    code = int'(m_axis_tuser[3:0]);
    if (code < 1 || code > CODES) begin
      fail($sformatf("carrier %0d sent code number %0d", carrier, code));
      return;
    end
    if (code != next_code[carrier])
      fail($sformatf("carrier %0d sent code %0d where code %0d was due", carrier, code, next_code[carrier]));
    if (m_axis_tlast != (code == CODES))
      fail($sformatf("carrier %0d code %0d has tlast %0b", carrier, code, m_axis_tlast));
    collected[carrier][code - 1] = m_axis_tdata;
    next_code[carrier] = code % CODES + 1;
    if (code == CODES)
      finish_group(carrier);
  endfunction

  function automatic void monitor_stream();
    if (!checks_armed)
      return;
    // The reset takes effect at the first rising edge after it asserts, so the word on the port in that cycle
    // is cut off with its group.
    if (!rst_n || core_reset_pulse) begin
      if (m_axis_tvalid && core_samples_in_reset >= 2)
        fail("m_axis_tvalid is high while the core is in reset");
      stall_seen = 1'b0;
      return;
    end

    // Hold offered words until taken
    if (stall_seen && (!m_axis_tvalid || m_axis_tdata !== stall_data || m_axis_tuser !== stall_user
                       || m_axis_tlast !== stall_last))
      fail("symbol word changed or was withdrawn before it was taken");
    stall_seen = m_axis_tvalid && !m_axis_tready;
    stall_data = m_axis_tdata;
    stall_user = m_axis_tuser;
    stall_last = m_axis_tlast;
    if (m_axis_tvalid && m_axis_tready)
      take_symbol_word();
  endfunction

  always @(core_sample) begin
    core_samples_in_reset++;
    if (checks_armed && settled_resets == 2'b11 && rst_n && s_axil_aresetn && !reset_since_fall
        && output_values() !== settled_outputs)
      fail("an output changed between a falling edge and the next rising edge");
    monitor_stream();
    step_reference();
  end

  // Catch reset pulses shorter than a cycle
  always @(negedge rst_n) begin
    core_samples_in_reset = 0;
    lite_samples_in_core_reset = 0;
    core_reset_pulse = 1'b1;
    reset_since_fall = 1'b1;
    writes_since_reset = 0;
  end

  always @(negedge s_axil_aresetn) begin
    lite_samples_in_lite_reset = 0;
    reset_since_fall = 1'b1;
    writes_since_reset = 0;
  end

  // Register port in reset
  // A ready can rise up to the second lite edge after a reset asserts and is taken at the third, and the lite
  // reset clears the responses at the first or second edge.
  always @(lite_sample) begin
    lite_samples_in_core_reset++;
    lite_samples_in_lite_reset++;
    if (checks_armed) begin
      if (!rst_n && lite_samples_in_core_reset >= 4 && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("an AXI4-Lite ready is high while the core is in reset");
      if (!s_axil_aresetn && lite_samples_in_lite_reset >= 4 && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("an AXI4-Lite ready is high while the lite side is in reset");
      if (!s_axil_aresetn && lite_samples_in_lite_reset >= 3 && (s_axil_bvalid || s_axil_rvalid))
        fail("an AXI4-Lite response is high while the lite side is in reset");
    end
  end

  // Traffic

  function automatic logic [7:0] random_sample();
    return 8'(random_range(STREAM_TRAFFIC, -sample_limit, sample_limit));
  endfunction

  // Draw the code amplitudes of the next pattern symbol
  function automatic pattern_symbol_t draw_pattern_symbol(int carrier);
    pattern_symbol_t pattern;
    int code;
    int sign;

    pattern = '0;
    pattern.mode = 3'(pattern_mode[carrier]);
    pattern.exact = pattern_exact[carrier];
    pattern_code[carrier] = pattern_code[carrier] % CODES + 1;
    code = pattern_code[carrier];
    sign = next_random(STREAM_TRAFFIC) % 2 == 1 ? -1 : 1;
    case (pattern_mode[carrier])
      PATTERN_FULL, PATTERN_SATURATE: begin
        if (next_random(STREAM_TRAFFIC) % 2 == 1)
          pattern.amplitude_q[code] = 8'(sign);
        else
          pattern.amplitude_i[code] = 8'(sign);
      end

      // Add two more codes, keeping each sample within 8 bits
      PATTERN_MULTI: begin
        pattern.amplitude_i[code] = 8'(sign * random_range(STREAM_TRAFFIC, 1, 20));
        pattern.amplitude_q[code] = 8'(random_range(STREAM_TRAFFIC, -20, 20));
        for (int extra = 0; extra < 2; extra++) begin
          code = random_range(STREAM_TRAFFIC, 1, CODES);
          if (pattern.amplitude_i[code] == 0 && pattern.amplitude_q[code] == 0) begin
            pattern.amplitude_i[code] = 8'(random_range(STREAM_TRAFFIC, -20, 20));
            pattern.amplitude_q[code] = 8'(random_range(STREAM_TRAFFIC, -20, 20));
          end
        end
      end
      default: begin
        pattern.amplitude_i[code] = 8'(sign * random_range(STREAM_TRAFFIC, 1, 48));
        pattern.amplitude_q[code] = 8'(random_range(STREAM_TRAFFIC, -48, 48));
      end
    endcase
    return pattern;
  endfunction

  // Scramble a pattern chip in advance, so that the descrambler returns the sum of its codes
  function automatic logic [15:0] pattern_sample(int carrier, bit marker, output pattern_tag_t tag);
    pattern_symbol_t pattern;
    int position;
    int chip_i;
    int chip_q;
    int code_i;
    int code_q;
    int value_i;
    int value_q;

    if (marker) begin
      pattern_position[carrier] = 0;
      pattern_frame_code[carrier] = register_code[carrier];
    end
    position = pattern_position[carrier];
    if (position % 16 == 0 || pattern_symbols[carrier].size() == 0)
      pattern_symbols[carrier].push_back(draw_pattern_symbol(carrier));
    pattern = pattern_symbols[carrier][$];

    // Spread each code over the symbol
    chip_i = 0;
    chip_q = 0;
    for (int code = 1; code <= CODES; code++) begin
      chip_i += 2 * int'(signed'(pattern.amplitude_i[code])) * ovsf_chip(code, position % 16);
      chip_q += 2 * int'(signed'(pattern.amplitude_q[code])) * ovsf_chip(code, position % 16);
    end
    code_i = scramble_i(pattern_frame_code[carrier], position);
    code_q = scramble_q(pattern_frame_code[carrier], position);
    value_i = (chip_i * code_i - chip_q * code_q) / 2;
    value_q = (chip_i * code_q + chip_q * code_i) / 2;

    // Drive full scale, with -128 where the equalizer must saturate at -2048
    if (pattern_mode[carrier] == PATTERN_FULL || pattern_mode[carrier] == PATTERN_SATURATE) begin
      value_i = value_i > 0 ? 127 : pattern_mode[carrier] == PATTERN_SATURATE ? -128 : -127;
      value_q = value_q > 0 ? 127 : pattern_mode[carrier] == PATTERN_SATURATE ? -128 : -127;
    end

    tag.valid = 1'b1;
    tag.symbol = 16'(pattern_symbols[carrier].size() - 1);
    tag.position = 16'(position);
    pattern_position[carrier]++;
    return {8'(value_q), 8'(value_i)};
  endfunction

  function automatic void drive_word(int carrier, bit marker);
    pattern_tag_t tag;
    logic [15:0] first_sample;
    logic [15:0] second_sample;
    marker |= marker_next[carrier];
    marker |= marker_interval[carrier] > 0 && words_sent[carrier] % marker_interval[carrier] == 0;
    marker_next[carrier] = 1'b0;
    if (marker_words[carrier].size() > 0 && marker_words[carrier][0] == words_sent[carrier]) begin
      marker = 1'b1;
      void'(marker_words[carrier].pop_front());
    end
    tag = '0;
    if (pattern_mode[carrier] != PATTERN_OFF)
      first_sample = pattern_sample(carrier, marker, tag);
    else
      first_sample = {random_sample(), random_sample()};

    // Repeat the sample where the main path spans taps 16 and 17
    second_sample = {random_sample(), random_sample()};
    if (pattern_mode[carrier] == PATTERN_MULTI)
      second_sample = first_sample;
    s_axis_tdata = {second_sample, first_sample};
    s_axis_tuser = {marker, 2'(carrier)};
    s_axis_tvalid = 1'b1;
    driven_tag = tag;
    words_sent[carrier]++;
  endfunction

  // Choose the next word
  always @(negedge clk) begin
    int chosen;
    longint oldest;
    bit marker;

    for (int k = 0; k < CARRIERS; k++) begin
      if (traffic_on[k] && int'(cycle % longint'(CHIP_PERIOD)) == traffic_phase[k])
        traffic_due[k].push_back(cycle);
    end
    chosen = -1;
    marker = 1'b0;
    if (script_carrier.exists(cycle)) begin
      chosen = script_carrier[cycle];
      marker = script_marker[cycle];
      script_carrier.delete(cycle);
      script_marker.delete(cycle);
    end else if (flood_carrier >= 0) begin
      chosen = flood_carrier;
    end else begin
      oldest = 0;
      for (int k = 0; k < CARRIERS; k++) begin
        if (!traffic_hold[k] && traffic_due[k].size() > 0 && (chosen < 0 || traffic_due[k][0] < oldest)) begin
          chosen = k;
          oldest = traffic_due[k][0];
        end
      end
      if (chosen >= 0)
        void'(traffic_due[chosen].pop_front());
    end
    if (chosen >= 0) begin
      drive_word(chosen, marker);
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = next_random(STREAM_TRAFFIC);
      s_axis_tuser = 3'(next_random(STREAM_TRAFFIC));
      driven_tag = '0;
    end
  end

  function automatic logic [80:0] output_values();
    return {m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bresp,
            s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid};
  endfunction

  // Record settled outputs, then drive ready
  always @(negedge clk) begin
    settled_outputs = output_values();
    settled_resets = {rst_n, s_axil_aresetn};
    reset_since_fall = 1'b0;
    m_axis_tready = ready_percent >= 100 || random_range(STREAM_READY, 0, 99) < ready_percent;
  end

  function automatic bit traffic_waiting();
    bit waiting;
    waiting = flood_carrier >= 0;
    for (int k = 0; k < CARRIERS; k++)
      waiting |= traffic_due[k].size() > 0;
    waiting |= script_carrier.num() > 0;
    return waiting;
  endfunction

  task automatic start_traffic(int carrier, int phase);
    traffic_phase[carrier] = phase;
    traffic_on[carrier] = 1'b1;
  endtask

  task automatic stop_traffic();
    for (int k = 0; k < CARRIERS; k++)
      traffic_on[k] = 1'b0;
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for a quiet core
  task automatic wait_idle(int margin = 30);
    int quiet;
    quiet = 0;
    while (quiet < margin) begin
      @(negedge clk);
      if (traffic_waiting() || !reference_idle())
        quiet = 0;
      else
        quiet++;
    end
  endtask

  task automatic wait_carrier_idle(int carrier, int margin = 30);
    int quiet;
    quiet = 0;
    while (quiet < margin) begin
      @(negedge clk);
      if (!carrier_idle(carrier))
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // Release held words back to back
  task automatic burst(int carrier, int length);
    traffic_hold[carrier] = 1'b1;
    while (traffic_due[carrier].size() < length)
      @(negedge clk);
    traffic_hold[carrier] = 1'b0;
    while (traffic_due[carrier].size() > 0)
      @(negedge clk);
  endtask

  // Script words two edges ahead, because the traffic process may already have handled the current edge
  task automatic script_words(int carriers [$], int offsets [$], bit markers [$]);
    script_words_at(cycle + 2, carriers, offsets, markers);
  endtask

  task automatic script_words_at(longint base, int carriers [$], int offsets [$], bit markers [$]);
    foreach (carriers[i]) begin
      script_carrier[base + longint'(offsets[i])] = carriers[i];
      script_marker[base + longint'(offsets[i])] = markers.size() > i ? markers[i] : 1'b0;
    end
  endtask

  // AXI4-Lite master

  // Wait for the lite drive edge
  task automatic wait_lite_drive();
    @(negedge clk);
    while (!s_axil_aclk)
      @(negedge clk);
  endtask

  function automatic void idle_write_channels();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 12'(next_random(STREAM_LITE));
    s_axil_wdata = next_random(STREAM_LITE);
    s_axil_wstrb = 4'(next_random(STREAM_LITE));
    s_axil_awprot = 3'(next_random(STREAM_LITE));
  endfunction

  function automatic void idle_read_channels();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(next_random(STREAM_LITE));
    s_axil_arprot = 3'(next_random(STREAM_LITE));
  endfunction

  // Update the model when a write is accepted, because a core reset can come before its response
  function automatic logic [1:0] note_register_write(logic [11:0] address, logic [31:0] data);
    int word;
    int carrier;
    word = int'(address) / 4;
    if (word >= int'(ADDRESS_CARRIER_CFG) / 4 && word < int'(ADDRESS_CARRIER_CFG) / 4 + CARRIERS) begin
      carrier = word - int'(ADDRESS_CARRIER_CFG) / 4;
      if (data[8:0] > 9'(MAX_DELAY))
        return RESPONSE_SLVERR;
      if (int'(data[8:0]) != register_delay[carrier])
        discard_unreachable(carrier, int'(data[8:0]));
      register_delay[carrier] = int'(data[8:0]);
      register_gain[carrier] = int'(data[19:16]);
    end else if (word >= int'(ADDRESS_SCRAMBLE_X) / 4 && word < int'(ADDRESS_SCRAMBLE_X) / 4 + CARRIERS) begin
      carrier = word - int'(ADDRESS_SCRAMBLE_X) / 4;
      register_scramble[carrier] = data[17:0];
      register_code[carrier] = code_of_state.exists(data[17:0]) ? code_of_state[data[17:0]] : -1;
    end else if (word >= int'(ADDRESS_COEF) / 4 && word < int'(ADDRESS_COEF) / 4 + CARRIERS * TAPS) begin
      carrier = (word - int'(ADDRESS_COEF) / 4) / TAPS;
      coefficient_i[carrier][(word - int'(ADDRESS_COEF) / 4) % TAPS] = sign_extend12(data[11:0]);
      coefficient_q[carrier][(word - int'(ADDRESS_COEF) / 4) % TAPS] = sign_extend12(data[27:16]);
      coefficient_known[carrier][(word - int'(ADDRESS_COEF) / 4) % TAPS] = 1'b1;
    end
    writes_accepted++;
    writes_since_reset++;
    return RESPONSE_OKAY;
  endfunction

  // Discard a marker or gap that no later equalized chip takes as its reference chip at the new DELAY. The
  // next equalized chip of an idle carrier is its chip counter c, with reference chip c - DELAY - 7, so a
  // marker is kept up to DELAY + 6 chips past that. A gap is kept up to DELAY + 7, because a drop of the last
  // word leaves it at c itself.
  function automatic void discard_unreachable(int carrier, int delay);
    int first_reference;
    first_reference = wrap_chip(chip_counter[carrier] - delay - REFERENCE_LAG);
    if (marker_valid[carrier] && wrap_chip(marker_chip[carrier] - first_reference) > delay + REFERENCE_LAG) begin
      marker_valid[carrier] = 1'b0;
      note($sformatf("carrier %0d DELAY %0d at chip %0d discards the marker of chip %0d", carrier, delay,
                     chip_counter[carrier], marker_chip[carrier]));
    end
    if (gap_held[carrier] && wrap_chip(gap_chip[carrier] - first_reference) > delay + REFERENCE_LAG) begin
      gap_held[carrier] = 1'b0;
      note($sformatf("carrier %0d DELAY %0d at chip %0d discards the gap before chip %0d", carrier, delay,
                     chip_counter[carrier], gap_chip[carrier]));
    end
  endfunction

  // Expected read data and mask
  function automatic void expected_read(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask);
    int word;
    word = int'(address) / 4;
    value = '0;
    mask = '1;
    if (word == int'(ADDRESS_INPUT_DROPS) / 4) begin
      for (int k = 0; k < CARRIERS; k++)
        value[8 * k +: 8] = 8'(input_drops[k]);
    end else if (word == int'(ADDRESS_SYMBOL_DROPS) / 4) begin
      value[15:0] = symbol_drops > 65535 ? 16'hFFFF : 16'(symbol_drops);
      mask = 32'h0000_FFFF;
    end else if (word >= int'(ADDRESS_CARRIER_CFG) / 4 && word < int'(ADDRESS_CARRIER_CFG) / 4 + CARRIERS) begin
      value[8:0] = 9'(register_delay[word - int'(ADDRESS_CARRIER_CFG) / 4]);
      value[19:16] = 4'(register_gain[word - int'(ADDRESS_CARRIER_CFG) / 4]);
      mask = CARRIER_CFG_MASK;
    end else if (word >= int'(ADDRESS_SCRAMBLE_X) / 4 && word < int'(ADDRESS_SCRAMBLE_X) / 4 + CARRIERS) begin
      value[17:0] = register_scramble[word - int'(ADDRESS_SCRAMBLE_X) / 4];
      mask = SCRAMBLE_X_MASK;
    end
  endfunction

  // Each channel has one agent process. Verilator inlines a task at every call, and a bench that calls the
  // channel tasks directly takes minutes to compile.

  // Write channel agent
  task automatic perform_write_begin(lite_request_t request);
    int waited;
    if (!request.present_now)
      wait_lite_drive();
    s_axil_awaddr = request.address;
    s_axil_awprot = 3'(next_random(STREAM_LITE));
    s_axil_wdata = request.data;
    s_axil_wstrb = request.strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    forever begin
      @(lite_sample);
      if (s_axil_awready !== s_axil_wready)
        fail($sformatf("AWREADY %0b and WREADY %0b differ on a write to 0x%03h", s_axil_awready, s_axil_wready,
                       request.address));
      if (s_axil_awready && s_axil_wready)
        break;
      waited++;
      if (waited > request.patience) begin
        fail($sformatf("write to 0x%03h not accepted", request.address));
        break;
      end
    end
    write_accepted_cycle = lite_cycle;
    write_expected = note_register_write(request.address, request.data);
    wait_lite_drive();
    idle_write_channels();
    if (request.take_response)
      s_axil_bready = 1'b1;
    @(lite_sample);
    if (rst_n !== 1'b0 && s_axil_aresetn && !s_axil_bvalid)
      fail($sformatf("BVALID is not high in the cycle after the write to 0x%03h", request.address));
  endtask

  task automatic perform_write_collect(int patience);
    int waited;
    waited = 0;
    if (!s_axil_bready) begin
      wait_lite_drive();
      s_axil_bready = 1'b1;
      @(lite_sample);
    end
    while (!s_axil_bvalid) begin
      waited++;
      if (waited > patience) begin
        fail("no write response");
        break;
      end
      @(lite_sample);
    end
    write_response = s_axil_bresp;
    wait_lite_drive();
    s_axil_bready = 1'b0;
  endtask

  initial begin
    lite_request_t request;
    forever begin
      wait (write_requests.size() > 0);
      request = write_requests.pop_front();
      if (request.kind != REQUEST_COLLECT)
        perform_write_begin(request);
      if (request.kind != REQUEST_BEGIN)
        perform_write_collect(request.patience);
      if (request.check)
        check_write_response(request.address);
      write_done++;
    end
  end

  // Read channel agent
  task automatic perform_read_begin(lite_request_t request);
    int waited;
    if (!request.present_now)
      wait_lite_drive();
    s_axil_araddr = request.address;
    s_axil_arprot = 3'(next_random(STREAM_LITE));
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(lite_sample);
      if (s_axil_arready)
        break;
      waited++;
      if (waited > request.patience) begin
        fail($sformatf("read of 0x%03h not accepted", request.address));
        break;
      end
    end
    read_accepted_cycle = lite_cycle;
    wait_lite_drive();
    idle_read_channels();
    if (request.take_response)
      s_axil_rready = 1'b1;
    @(lite_sample);
    if (rst_n !== 1'b0 && s_axil_aresetn && !s_axil_rvalid)
      fail($sformatf("RVALID is not high in the cycle after the read of 0x%03h", request.address));
  endtask

  task automatic perform_read_collect(int patience);
    int waited;
    waited = 0;
    if (!s_axil_rready) begin
      wait_lite_drive();
      s_axil_rready = 1'b1;
      @(lite_sample);
    end
    while (!s_axil_rvalid) begin
      waited++;
      if (waited > patience) begin
        fail("no read response");
        break;
      end
      @(lite_sample);
    end
    read_data = s_axil_rdata;
    read_response = s_axil_rresp;
    wait_lite_drive();
    s_axil_rready = 1'b0;
  endtask

  initial begin
    lite_request_t request;
    forever begin
      wait (read_requests.size() > 0);
      request = read_requests.pop_front();
      if (request.kind != REQUEST_COLLECT)
        perform_read_begin(request);
      if (request.kind != REQUEST_BEGIN)
        perform_read_collect(request.patience);
      if (request.check)
        check_read_data(request.address);
      read_done++;
    end
  end

  // Hand a request to an agent
  task automatic request_write(int kind, logic [11:0] address = '0, logic [31:0] data = '0, bit take_response = 1'b1,
                               bit present_now = 1'b0, logic [3:0] strobe = 4'hF, int patience = 64, bit check = 1'b0);
    int ticket;
    write_requests.push_back('{kind, address, data, strobe, take_response, present_now, patience, check});
    write_tickets++;
    ticket = write_tickets;
    wait (write_done >= ticket);
  endtask

  task automatic request_read(int kind, logic [11:0] address = '0, bit take_response = 1'b1, bit present_now = 1'b0,
                              int patience = 64, bit check = 1'b0);
    int ticket;
    read_requests.push_back('{kind, address, 32'h0, 4'h0, take_response, present_now, patience, check});
    read_tickets++;
    ticket = read_tickets;
    wait (read_done >= ticket);
  endtask

  function automatic void check_write_response(logic [11:0] address);
    if (write_response !== write_expected)
      fail($sformatf("write to 0x%03h responds %0d, expected %0d", address, write_response, write_expected));
  endfunction

  function automatic void check_read_data(logic [11:0] address);
    logic [31:0] value;
    logic [31:0] mask;
    expected_read(address, value, mask);
    if ((read_data & mask) !== (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, read_data, value,
                     mask));
    if (read_response !== RESPONSE_OKAY)
      fail($sformatf("read of 0x%03h responds %0d", address, read_response));
  endfunction

  // Write and check the response
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    request_write(REQUEST_COMPLETE, address, data, 1'b1, 1'b0, strobe, 64, 1'b1);
  endtask

  // Read and compare
  task automatic check_register(logic [11:0] address);
    request_read(REQUEST_COMPLETE, address, 1'b1, 1'b0, 64, 1'b1);
  endtask

  task automatic check_all_registers();
    check_register(ADDRESS_INPUT_DROPS);
    for (int k = 0; k < CARRIERS; k++) begin
      check_register(carrier_cfg_address(k));
      check_register(scramble_x_address(k));
    end
  endtask

  // Configuration

  task automatic configure_carrier(int carrier, int delay, int gain);
    write_register(carrier_cfg_address(carrier), {12'h000, 4'(gain), 7'h00, 9'(delay)});
  endtask

  task automatic set_scramble_code(int carrier, int code);
    logic [17:0] state;
    state = scramble_state(code);
    code_of_state[state] = code;
    write_register(scramble_x_address(carrier), {14'h0000, state});
  endtask

  task automatic load_random_taps(int carrier, int limit);
    int tap_i;
    int tap_q;
    for (int t = 0; t < TAPS; t++) begin
      tap_i = random_range(STREAM_TEST, -limit, limit);
      tap_q = random_range(STREAM_TEST, -limit, limit);
      write_register(coef_address(carrier, t), {4'h0, 12'(tap_q), 4'h0, 12'(tap_i)});
    end
  endtask

  // Pass the on-time sample of the reference chip through, 64 at a GAIN_SHIFT of 6
  task automatic load_single_tap(int carrier, logic [11:0] main_tap = 12'h040);
    for (int t = 0; t < TAPS; t++)
      write_register(coef_address(carrier, t), t == 16 ? {20'h00000, main_tap} : 32'h0000_0000);
  endtask

  // Split the reference chip over taps 16 and 17, with echoes up to the limit on the other taps
  task automatic load_main_path(int carrier, int echo_limit);
    int tap_i;
    int tap_q;
    for (int t = 0; t < TAPS; t++) begin
      tap_i = t == 16 || t == 17 ? 32 : random_range(STREAM_TEST, -echo_limit, echo_limit);
      tap_q = t == 16 || t == 17 ? 0 : random_range(STREAM_TEST, -echo_limit, echo_limit);
      write_register(coef_address(carrier, t), {4'h0, 12'(tap_q), 4'h0, 12'(tap_i)});
    end
  endtask

  // Program each carrier. A tap limit of 0 leaves the carrier alone.
  task automatic program_carriers(int delays [CARRIERS], int gains [CARRIERS], int codes [CARRIERS],
                                  int limits [CARRIERS]);
    for (int k = 0; k < CARRIERS; k++) begin
      if (limits[k] > 0) begin
        load_random_taps(k, limits[k]);
        configure_carrier(k, delays[k], gains[k]);
        set_scramble_code(k, codes[k]);
      end
    end
    note("carriers programmed");
  endtask

  // Set window banks through DELAY
  task automatic set_window_banks(int banks [CARRIERS]);
    for (int k = 0; k < CARRIERS; k++)
      configure_carrier(k, ((chip_counter[k] - 15 - banks[k]) % 8 + 8) % 8, register_gain[k]);
  endtask

  // Run steps

  task automatic start_bench();
    initialize_reference();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    idle_write_channels();
    idle_read_channels();

    // Arm the checks only after the resets have acted, since a netlist starts from random state
    run_cycles(6);
    checks_armed = 1'b1;
    run_cycles(6);
    wait_lite_drive();
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    run_cycles(8);
    note($sformatf("out of reset, clock period %0.4f ns", period_ns));
  endtask

  // Drain and account for groups
  task automatic drain(int limit = 3000);
    int waited;
    int left;
    stop_traffic();
    wait_idle();
    waited = 0;
    forever begin
      left = 0;
      for (int k = 0; k < CARRIERS; k++)
        left += expected_groups[k].size();
      if (left == 0 || waited >= limit)
        break;
      run_cycles(10);
      waited += 10;
    end
    run_cycles(100);
    for (int k = 0; k < CARRIERS; k++) begin
      if (next_code[k] != 1)
        fail($sformatf("carrier %0d stopped in the middle of a group at code %0d", k, next_code[k]));
      if (expected_groups[k].size() > 0) begin
        if (allow_group_drops) begin
          groups_dropped += expected_groups[k].size();
          symbol_drops += expected_groups[k].size();
        end else
          fail($sformatf("carrier %0d: %0d expected groups never arrived", k, expected_groups[k].size()));
        expected_groups[k].delete();
      end
    end
  endtask

  task automatic finish_run(int minimum_groups);
    drain();
    check_register(ADDRESS_INPUT_DROPS);
    check_register(ADDRESS_SYMBOL_DROPS);
    note($sformatf("%0d groups compared, %0d undefined, %0d dropped", groups_compared, groups_unchecked,
                   groups_dropped));
    note($sformatf("%0d chips, %0d saturated, %0d at +4096, %0d collisions, %0d double retirements",
                   retired_chips, saturated_chips, overflow_chips, collisions, dual_retires));
    note($sformatf("%0d muted groups, drops %0d %0d %0d %0d, largest pending %0d %0d %0d %0d", muted_groups,
                   input_drops[0], input_drops[1], input_drops[2], input_drops[3], max_pending[0], max_pending[1],
                   max_pending[2], max_pending[3]));
    if (groups_compared < minimum_groups)
      fail($sformatf("only %0d groups were compared, at least %0d needed", groups_compared, minimum_groups));

    // Hand over to a test that follows in the same run
    if (next_test != "") begin
      note($sformatf("%0d failed checks so far, %s follows", error_count, next_test));
      return;
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", error_count);
    $finish;
  endtask

  // Report the slowest carrier
  task automatic report_chip_cycles(longint from_cycle, longint to_cycle);
    real slowest;
    slowest = 0.0;
    for (int k = 0; k < CARRIERS; k++) begin
      longint first;
      longint last;
      int count;
      count = 0;
      foreach (group_cycles[k][i]) begin
        if (group_cycles[k][i] >= from_cycle && group_cycles[k][i] <= to_cycle) begin
          if (count == 0)
            first = group_cycles[k][i];
          last = group_cycles[k][i];
          count++;
        end
      end
      if (count < 4) begin
        fail($sformatf("carrier %0d has only %0d groups in the steady state", k, count));
      end else if (real'(last - first) / (16.0 * real'(count - 1)) > slowest) begin
        slowest = real'(last - first) / (16.0 * real'(count - 1));
      end
    end
    $display("FIGURE chip_cycles %0.2f", slowest);
  endtask

  // Runs

  // Sustained load with collisions
  task automatic test_workload();
    int phases [CARRIERS] = '{2, 4, 11, 12};
    int delays [CARRIERS] = '{6, 0, 11, 4};
    int gains [CARRIERS] = '{8, 8, 7, 10};
    int codes [CARRIERS] = '{80, 1968, 4099, 8191};
    int limits [CARRIERS] = '{400, 400, 400, 1500};
    longint steady_from;
    longint steady_to;

    watchdog_cycles = 12000;
    start_bench();
    program_carriers(delays, gains, codes, limits);
    for (int k = 0; k < CARRIERS; k++) begin
      marker_interval[k] = 64;
      start_traffic(k, phases[k]);
    end
    steady_from = cycle + 1500;
    for (int step = 0; step < 5; step++) begin
      run_cycles(1000);
      note($sformatf("%0d groups compared", groups_compared));
    end
    steady_to = cycle;
    drain();
    report_chip_cycles(steady_from, steady_to);
    if (collisions == 0)
      fail("the workload made no bank collision");
    finish_run(40);
  endtask

  // Bursts, the pending limit and the mute after a gap
  task automatic test_burst();
    int lengths [$] = '{3, 4, 5, 6, 7, 8, 8, 5, 8};
    int delays [$] = '{2, 9, 0, 5};
    int carriers [$];
    int offsets [$];
    bit markers [$];
    longint base;
    int muted_before;
    int compared_before;
    int live_carrier;
    int phase;

    watchdog_cycles = 16000;
    start_bench();
    sample_limit = 127;
    program_carriers('{2, 7, 12, 5}, '{7, 9, 11, 5}, '{0, 333, 4660, 21}, '{400, 800, 2047, 100});
    marker_next[0] = 1'b1;
    for (int k = 1; k < CARRIERS; k++)
      marker_interval[k] = 48;
    for (int k = 0; k < CARRIERS; k++)
      start_traffic(k, 3 + 5 * k);
    run_cycles(600);

    // Burst within the input rules
    foreach (lengths[i]) begin
      note($sformatf("carrier 0 burst of %0d", lengths[i]));
      burst(0, lengths[i]);
      run_cycles(40);
    end
    if (max_pending[0] < 3)
      fail($sformatf("carrier 0 reached only %0d pending chips", max_pending[0]));
    check_register(ADDRESS_INPUT_DROPS);

    // Under revision B, carrier 0 takes the first grant from three pending chips, so its oldest chip retires
    // within 8 cycles and the live word finds at most 8 pending. Carrier 1 keeps the age order and takes the burst.
    live_carrier = revision_b ? 1 : 0;

    // Put the other carriers in cycles 0 to 2 of each period and the burst carrier in cycle 13
    stop_traffic();
    wait_idle();
    phase = 0;
    for (int k = 0; k < CARRIERS; k++) begin
      if (k != live_carrier) begin
        start_traffic(k, phase);
        phase++;
      end
    end

    // Send 8 words in cycles 3 to 10 after a silent stretch, and the next word in cycle 13
    foreach (delays[round]) begin
      wait_carrier_idle(live_carrier, 20);
      configure_carrier(live_carrier, delays[round], register_gain[live_carrier]);
      base = (cycle / CHIP_PERIOD + 9) * CHIP_PERIOD;
      note($sformatf("carrier %0d at DELAY %0d: 8 words from cycle %0d and a live word at cycle %0d", live_carrier,
                     delays[round], base + 3, base + 13));
      carriers.delete();
      offsets.delete();
      for (int i = 0; i < 8; i++) begin
        carriers.push_back(live_carrier);
        offsets.push_back(3 + i);
      end
      script_words_at(base, carriers, offsets, markers);
      while (cycle < base + 11)
        @(negedge clk);
      start_traffic(live_carrier, 13);
      run_cycles(14 * CHIP_PERIOD);
      traffic_on[live_carrier] = 1'b0;
    end
    note($sformatf("carrier %0d reached %0d pending chips", live_carrier, max_pending[live_carrier]));
    if (max_pending[live_carrier] <= 8)
      fail($sformatf("the burst with a live word reached only %0d pending chips", max_pending[live_carrier]));
    if (input_drops[live_carrier] != 0)
      fail($sformatf("the model dropped %0d words of carrier %0d within the input rules", input_drops[live_carrier],
                     live_carrier));
    check_register(ADDRESS_INPUT_DROPS);

    // Burst far past the limit. Carrier 0 is muted after the gap and comes back at its next frame start.
    stop_traffic();
    wait_idle();
    for (int k = 0; k < CARRIERS; k++)
      start_traffic(k, 3 + 5 * k);
    run_cycles(200);
    traffic_on[0] = 1'b0;
    muted_before = muted_groups;
    note("carrier 0 burst of 40");
    carriers.delete();
    offsets.delete();
    for (int i = 0; i < 40; i++) begin
      carriers.push_back(0);
      offsets.push_back(i);
    end
    script_words(carriers, offsets, markers);
    run_cycles(60);
    start_traffic(0, 3);
    run_cycles(600);
    if (input_drops[0] == 0)
      fail("the burst of 40 dropped no word");
    if (muted_groups == muted_before)
      fail("carrier 0 was not muted after its gap");
    check_register(ADDRESS_INPUT_DROPS);
    note("carrier 0 marker after the gap");
    compared_before = carrier_groups_compared[0];
    marker_next[0] = 1'b1;
    run_cycles(1200);
    if (carrier_groups_compared[0] < compared_before + 2)
      fail($sformatf("carrier 0 sent %0d groups after its frame start", carrier_groups_compared[0] - compared_before));

    // Burst carrier 3 past the limit
    note("carrier 3 burst of 24");
    burst(3, 24);
    run_cycles(60);
    if (input_drops[3] == 0)
      fail("the burst of carrier 3 dropped no word");
    check_register(ADDRESS_INPUT_DROPS);

    // Saturate the drop count
    stop_traffic();
    wait_idle();
    note("carrier 0 flood");
    flood_carrier = 0;
    run_cycles(420);
    flood_carrier = 2;
    run_cycles(24);
    flood_carrier = -1;
    wait_idle();
    if (input_drops[0] != 255)
      fail($sformatf("carrier 0 flood counted %0d drops in the model", input_drops[0]));
    check_register(ADDRESS_INPUT_DROPS);

    // Resume the sustained load, with a marker on the sixth word of carrier 0 to end its mute
    compared_before = carrier_groups_compared[0];
    marker_words[0].push_back(words_sent[0] + 5);
    for (int k = 0; k < CARRIERS; k++)
      start_traffic(k, 3 + 5 * k);
    run_cycles(1000);
    drain();
    if (carrier_groups_compared[0] < compared_before + 2)
      fail($sformatf("carrier 0 sent %0d groups after the flood", carrier_groups_compared[0] - compared_before));
    finish_run(30);
  endtask

  // Put the segment marker on the first word when a marker left by a short segment would be used as that word's
  // chip retires. The old marker is otherwise used near the second word's write, in a cycle that the grant order
  // decides. Revision B's draw meets this case and the base draw does not, so the base keeps its second-word markers.
  function automatic void advance_segment_marker(int carrier);
    int next_chip;
    next_chip = chip_counter[carrier];
    if (marker_valid[carrier] && wrap_chip(marker_chip[carrier] + register_delay[carrier] + REFERENCE_LAG) == next_chip
        && !(gap_held[carrier] && gap_chip[carrier] == next_chip)) begin
      marker_words[carrier][0] = words_sent[carrier];
      note($sformatf("carrier %0d marker on the first word, since chip %0d would use the marker of chip %0d", carrier,
                     next_chip, marker_chip[carrier]));
    end
  endfunction

  // Collisions and double retirement
  task automatic test_contention();
    int collision_banks [CARRIERS] = '{0, 6, 4, 1};
    int dual_banks [CARRIERS] = '{3, 1, 6, 5};
    int banks [CARRIERS];
    int carriers [$];
    int offsets [$];
    bit markers [$];
    int dual_before;

    watchdog_cycles = 30000;
    start_bench();
    sample_limit = 128;
    program_carriers('{0, 0, 0, 0}, '{12, 15, 4, 8}, '{16, 116, 216, 316}, '{2047, 2047, 50, 400});
    for (int k = 0; k < CARRIERS; k++) begin
      marker_next[k] = 1'b1;
      start_traffic(k, 5 * k);
    end
    run_cycles(900);
    stop_traffic();
    wait_idle();

    // Send carriers 2, 1, 0, 0, 3, 0 at window banks 0, 6, 4, 1
    note("collision case with window banks 0, 6, 4, 1");
    set_window_banks(collision_banks);
    carriers = '{2, 1, 0, 0, 3, 0};
    offsets = '{0, 1, 2, 3, 4, 5};
    script_words(carriers, offsets, markers);
    wait_idle();

    // Retire two chips together
    note("case with two chips retiring in one cycle");
    dual_before = dual_retires;
    set_window_banks(dual_banks);
    carriers = '{0, 1, 1, 3, 3, 3, 3, 2};
    offsets = '{0, 3, 4, 5, 6, 7, 8, 9};
    script_words(carriers, offsets, markers);
    wait_idle();
    if (dual_retires == dual_before)
      fail("no two chips retired in one cycle");

    // Randomize bursts and window banks. Later segments press three carriers against the pending limit. Their only
    // marker is on the second word of each carrier, so that it never marks the first chip after a gap, and it ends
    // the mute that a drop leaves. Under revision B it can move to the first word, as advance_segment_marker says.
    for (int segment = 0; segment < 100; segment++) begin
      int count [CARRIERS];
      int words;
      int at;
      int main_carrier;
      int second_carrier;
      int third_carrier;
      bit dense;
      dense = segment >= 40;
      for (int k = 0; k < CARRIERS; k++) begin
        banks[k] = random_range(STREAM_TEST, 0, 7);
        count[k] = 0;
        marker_interval[k] = dense ? 0 : 16;
        marker_words[k].delete();
        if (dense)
          marker_words[k].push_back(words_sent[k] + 1);
      end
      set_window_banks(banks);
      if (revision_b && dense) begin
        for (int k = 0; k < CARRIERS; k++)
          advance_segment_marker(k);
      end
      carriers.delete();
      offsets.delete();
      at = 0;
      words = random_range(STREAM_TEST, 8, dense ? 64 : 20);
      main_carrier = random_range(STREAM_TEST, 0, 3);
      second_carrier = (main_carrier + random_range(STREAM_TEST, 1, 3)) % CARRIERS;
      third_carrier = random_range(STREAM_TEST, 0, 3);
      for (int w = 0; w < words; w++) begin
        int k;
        int draw;
        draw = random_range(STREAM_TEST, 0, 9);
        k = random_range(STREAM_TEST, 0, 3);
        if (dense && draw < 9)
          k = draw < 3 ? main_carrier : draw < 6 ? second_carrier : third_carrier;
        if (count[k] < (dense ? 28 : PENDING_LIMIT)) begin
          carriers.push_back(k);
          offsets.push_back(at);
          count[k]++;
        end
        at += dense ? (random_range(STREAM_TEST, 0, 3) == 0 ? 2 : 1) : random_range(STREAM_TEST, 1, 4);
      end
      script_words(carriers, offsets, markers);
      wait_idle();

      // Compare drops, which depend on the exact retirement cycles
      if (input_drops[0] < 255 && input_drops[1] < 255 && input_drops[2] < 255 && input_drops[3] < 255)
        check_register(ADDRESS_INPUT_DROPS);
    end
    note($sformatf("dense segments: largest pending %0d %0d %0d %0d, drops %0d %0d %0d %0d", max_pending[0],
                   max_pending[1], max_pending[2], max_pending[3], input_drops[0], input_drops[1], input_drops[2],
                   input_drops[3]));

    // Flood all carriers at random, so that every carrier waits at the limit and the age order decides each grant
    for (int segment = 0; segment < 6; segment++) begin
      for (int k = 0; k < CARRIERS; k++) begin
        banks[k] = random_range(STREAM_TEST, 0, 7);
        marker_words[k].delete();
        marker_words[k].push_back(words_sent[k] + 1);
      end
      set_window_banks(banks);
      if (revision_b) begin
        for (int k = 0; k < CARRIERS; k++)
          advance_segment_marker(k);
      end
      carriers.delete();
      offsets.delete();
      for (int at = 0; at < 160; at++) begin
        carriers.push_back(random_range(STREAM_TEST, 0, 3));
        offsets.push_back(at);
      end
      script_words(carriers, offsets, markers);
      wait_idle();
    end

    note($sformatf("%0d double retirements, %0d collisions, drops %0d %0d %0d %0d", dual_retires, collisions,
                   input_drops[0], input_drops[1], input_drops[2], input_drops[3]));

    // Randomize phases and delays
    for (int segment = 0; segment < 3; segment++) begin
      int phase;
      phase = random_range(STREAM_TEST, 0, 19);
      for (int k = 0; k < CARRIERS; k++) begin
        configure_carrier(k, random_range(STREAM_TEST, 0, 23), register_gain[k]);
        marker_interval[k] = 16;
      end
      for (int k = 0; k < CARRIERS; k++) begin
        start_traffic(k, phase);
        phase = (phase + random_range(STREAM_TEST, 1, 6)) % CHIP_PERIOD;
      end
      run_cycles(500);
      stop_traffic();
      wait_idle();
    end
    if (collisions == 0)
      fail("no bank collision happened");
    finish_run(30);
  endtask

  // Two chips retire together and the age order of the next two decides a drop
  task automatic test_retire_order();
    int banks [CARRIERS] = '{5, 0, 2, 0};
    int carriers [$];
    int offsets [$];
    bit markers [$];
    int dual_before;

    // Refuse the base rule, under which carrier 0 never holds the first grant and the two chips retire apart
    if (!revision_b) begin
      $display("BENCH FAIL: retire_order follows the revision B grant rule, so it needs +revision=b");
      $finish;
    end

    watchdog_cycles = 8000;
    start_bench();
    program_carriers('{0, 0, 0, 0}, '{8, 8, 9, 8}, '{12, 0, 707, 0}, '{400, 0, 300, 0});
    marker_next[0] = 1'b1;
    marker_next[2] = 1'b1;
    start_traffic(0, 4);
    start_traffic(2, 14);
    run_cycles(700);
    stop_traffic();
    wait_idle();

    // Send carrier 2, carrier 0 three times, then carrier 2 up to its limit and once more
    // Carrier 0 holds the first grant while three chips are pending, and its first chip retires in the same cycle
    // as the first chip of carrier 2. Carrier 0 then has the older first chip and takes the next first grant. A
    // scheduler that granted carrier 2 there would free the place for the last word one cycle late and drop it.
    note("carriers 0 and 2 at window banks 5 and 2, with a word of carrier 2 as its chip leaves the limit");
    dual_before = dual_retires;
    set_window_banks(banks);
    carriers = '{2, 0, 0, 0};
    offsets = '{0, 1, 2, 3};
    for (int i = 0; i < 16; i++) begin
      carriers.push_back(2);
      offsets.push_back(6 + i);
    end
    carriers.push_back(2);
    offsets.push_back(24);
    script_words(carriers, offsets, markers);
    wait_idle();
    if (dual_retires == dual_before)
      fail("stimulus: carriers 0 and 2 did not retire in one cycle");
    if (max_pending[2] != PENDING_LIMIT)
      fail($sformatf("stimulus: carrier 2 reached %0d pending chips, not %0d", max_pending[2], PENDING_LIMIT));
    if (input_drops[2] != 0)
      fail($sformatf("stimulus: the model dropped %0d words of carrier 2", input_drops[2]));
    check_register(ADDRESS_INPUT_DROPS);

    // Resume both carriers and compare their groups
    start_traffic(0, 4);
    start_traffic(2, 14);
    run_cycles(700);
    finish_run(6);
  endtask

  // Replay arrival orders in which the age order after a retirement decides a drop
  task automatic test_retire_pairs();
    string orders [$];
    int bank_table [$];
    bit paired [$];
    int shared_banks [12] = '{6, 0, 2, 6, 2, 4, 7, 0, 7, 2, 1, 5};
    int banks [CARRIERS];
    int carriers [$];
    int offsets [$];
    bit markers [$];
    int dual_before;
    int drops_before;

    // List the orders, one character a cycle, a digit for a word of that carrier and a dash for none
    // Each order came from a random search on the scheduler alone, against a copy that loses the same-cycle
    // retirement term of one carrier pair's age compare. Every order needs both carriers of its pair to retire in
    // one cycle, except revision B's third, where carrier 1 retires alone. Revision B holds carrier 0 first at three
    // pending chips, so the orders with carrier 0 differ between the revisions.
    if (revision_b) begin
      orders = '{"101001111-110111-1110101--01-11", "0---300033333333333-0---003-30333003",
                 "10111111111111111111"};
      bank_table = '{1, 6, 7, 2, 5, 4, 1, 4, 7, 7, 1, 0};
      paired = '{1'b1, 1'b1, 1'b0};
    end else begin
      orders = '{"-010-00001000003121000000--1110-0001----00", "010-000002-00-00-10002030000-0033002--2-00--00",
                 "-0000-0003020--003002000-00-300-----301-000"};
      bank_table = '{5, 7, 7, 0, 6, 2, 2, 5, 1, 1, 1, 5};
      paired = '{1'b1, 1'b1, 1'b1};
    end
    orders.push_back("121--11112--11111-111111111111131-21113-1");
    orders.push_back("11111-11-312113-11011321-3-111111111111111");
    orders.push_back("22-222-22312222320222--23232223--2--2222-22-2");
    foreach (shared_banks[i])
      bank_table.push_back(shared_banks[i]);
    repeat (3)
      paired.push_back(1'b1);

    watchdog_cycles = 12000;
    start_bench();
    program_carriers('{0, 0, 0, 0}, '{8, 8, 9, 8}, '{12, 345, 707, 2024}, '{400, 400, 300, 400});
    for (int k = 0; k < CARRIERS; k++) begin
      marker_next[k] = 1'b1;
      start_traffic(k, 4 * k + 2);
    end
    run_cycles(700);
    stop_traffic();
    wait_idle();

    // Play each order from an idle core and compare the drop counts
    foreach (orders[t]) begin
      for (int k = 0; k < CARRIERS; k++)
        banks[k] = bank_table[4 * t + k];
      note($sformatf("order %0d at window banks %0d %0d %0d %0d: %s", t, banks[0], banks[1], banks[2], banks[3],
                     orders[t]));
      set_window_banks(banks);
      carriers.delete();
      offsets.delete();
      for (int i = 0; i < orders[t].len(); i++) begin
        if (orders[t][i] != "-") begin
          carriers.push_back(int'(orders[t][i]) - int'("0"));
          offsets.push_back(i);
        end
      end
      dual_before = dual_retires;
      drops_before = input_drops[0] + input_drops[1] + input_drops[2] + input_drops[3];
      script_words(carriers, offsets, markers);
      wait_idle();
      if (paired[t] && dual_retires == dual_before)
        fail($sformatf("stimulus: order %0d made no double retirement", t));
      note($sformatf("order %0d: %0d double retirements, %0d words dropped", t, dual_retires - dual_before,
                     input_drops[0] + input_drops[1] + input_drops[2] + input_drops[3] - drops_before));
      check_register(ADDRESS_INPUT_DROPS);
    end

    // Resume every carrier and compare the groups
    for (int k = 0; k < CARRIERS; k++) begin
      marker_next[k] = 1'b1;
      start_traffic(k, 4 * k + 2);
    end
    run_cycles(700);
    finish_run(10);
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    logic [1:0] expected;
    int delivered;
    int groups_before;
    longint release_cycle;
    int carriers [$];
    int offsets [$];
    bit markers [$];

    watchdog_cycles = 12000;
    start_bench();
    program_carriers('{3, 9, 5, 0}, '{8, 8, 8, 0}, '{7, 96, 1000, 0}, '{400, 400, 400, 0});
    load_random_taps(3, 2);
    for (int k = 0; k < 3; k++) begin
      marker_next[k] = 1'b1;
      start_traffic(k, 7 * k);
    end
    run_cycles(300);
    burst(1, 24);
    run_cycles(200);
    if (input_drops[1] == 0)
      fail("carrier 1 dropped no word before the reset");

    // End the mute of carrier 1 before the reset
    marker_next[1] = 1'b1;
    run_cycles(700);
    check_register(ADDRESS_INPUT_DROPS);

    // Leave both responses pending
    note("write and read left pending");
    request_write(REQUEST_BEGIN, coef_address(3, 5), {4'h0, 12'hFFE, 4'h0, 12'h003}, 1'b0);
    expected = write_expected;
    request_read(REQUEST_BEGIN, carrier_cfg_address(0), 1'b0);

    // Assert the core reset while one symbol is transformed and another waits
    groups_before = emitted_groups;
    wait (emitted_groups > groups_before + 1);
    run_cycles(12);
    wait_lite_drive();
    rst_n = 1'b0;
    note("core reset asserted");
    delivered = 0;
    fork
      begin
        request_write(REQUEST_COLLECT);
        if (rst_n)
          fail("the pending write response was not delivered during the reset");
        if (write_response !== expected)
          fail($sformatf("pending write responds %0d", write_response));
        delivered++;
        request_write(REQUEST_COMPLETE, carrier_cfg_address(1), {12'h000, 4'd8, 7'h00, 9'd5}, 1'b1, 1'b0, 4'hF, 200);
        if (write_response !== RESPONSE_OKAY)
          fail($sformatf("write held over the reset responds %0d", write_response));
      end
      begin
        request_read(REQUEST_COLLECT);
        if (rst_n)
          fail("the pending read response was not delivered during the reset");
        if (read_data[8:0] !== 9'd3 || read_data[19:16] !== 4'd8)
          fail($sformatf("pending read returns 0x%08h", read_data));
        delivered++;
        request_read(REQUEST_COMPLETE, scramble_x_address(2), 1'b1, 1'b0, 200);
        if (read_data[17:0] !== 18'h00001)
          fail($sformatf("read held over the reset returns 0x%08h, not the reset value", read_data));
      end
      begin
        wait (delivered == 2);
        run_cycles(10);

        // Release with words on three edges
        wait_lite_drive();
        release_cycle = cycle + 2;
        carriers = '{3, 3, 3};
        offsets = '{0, 1, 2};
        markers = '{1'b1, 1'b1, 1'b1};
        script_words_at(release_cycle, carriers, offsets, markers);
        wait_lite_drive();
        if (cycle != release_cycle)
          fail("reset release is off its planned cycle");
        rst_n = 1'b1;
        for (int k = 0; k < 3; k++)
          traffic_on[k] = 1'b0;
        note("core reset released");
        start_traffic(3, int'((release_cycle + 2) % longint'(CHIP_PERIOD)));
      end
    join

    // Check the state after reset
    check_all_registers();
    check_register(ADDRESS_SYMBOL_DROPS);
    run_cycles(1300);
    stop_traffic();
    wait_idle();

    // Restart carriers 0 and 1 without a marker, so their generators run on from the reset load
    note("all carriers restarted, carriers 0 and 1 without a marker");
    configure_carrier(0, 3, 8);
    configure_carrier(1, 9, 8);
    configure_carrier(2, 5, 8);
    set_scramble_code(0, 7);
    set_scramble_code(1, 96);
    set_scramble_code(3, 500);
    marker_next[2] = 1'b1;
    marker_next[3] = 1'b1;
    for (int k = 0; k < CARRIERS; k++)
      start_traffic(k, 5 * k + 1);
    run_cycles(1200);
    finish_run(15);
  endtask

  // Lite reset in mid-traffic
  task automatic test_lite_reset();
    int phases [CARRIERS] = '{1, 6, 11, 16};
    int delays [CARRIERS] = '{4, 1, 7, 2};
    int codes [CARRIERS] = '{55, 4000, 1, 77};

    watchdog_cycles = 12000;
    start_bench();
    program_carriers(delays, '{8, 8, 8, 8}, codes, '{400, 400, 400, 400});
    for (int k = 0; k < CARRIERS; k++) begin
      marker_next[k] = 1'b1;
      start_traffic(k, phases[k]);
    end
    run_cycles(300);
    burst(1, 13);
    run_cycles(700);
    check_register(ADDRESS_INPUT_DROPS);

    // Leave an odd count of accepted writes, where a cleared toggle would look like a new write
    if (writes_accepted % 2 == 1)
      write_register(12'h008, 32'h1234_5678);
    note("write left in flight");
    code_of_state[scramble_state(777)] = 777;
    request_write(REQUEST_BEGIN, scramble_x_address(2), {14'h0000, scramble_state(777)}, 1'b0);
    run_cycles(4);

    // Assert the lite reset
    wait_lite_drive();
    s_axil_aresetn = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    idle_write_channels();
    idle_read_channels();
    note("lite reset asserted");
    run_cycles(20);

    // Access in the first cycle
    wait_lite_drive();
    s_axil_aresetn = 1'b1;
    note("lite reset released");
    code_of_state[scramble_state(555)] = 555;
    fork
      begin
        request_write(REQUEST_COMPLETE, scramble_x_address(1), {14'h0000, scramble_state(555)}, 1'b1, 1'b1);
        if (write_response !== RESPONSE_OKAY)
          fail($sformatf("write after the lite reset responds %0d", write_response));
      end
      begin
        request_read(REQUEST_COMPLETE, carrier_cfg_address(3), 1'b1, 1'b1, 64, 1'b1);
      end
    join
    check_all_registers();
    run_cycles(800);
    drain();

    // A lite reset after a core reset must not replay the last write
    note("core reset, then lite reset, with no write between");
    configure_carrier(2, 300, 9);
    wait_lite_drive();
    rst_n = 1'b0;
    run_cycles(20);
    wait_lite_drive();
    rst_n = 1'b1;
    run_cycles(20);
    check_all_registers();
    wait_lite_drive();
    s_axil_aresetn = 1'b0;
    run_cycles(20);
    wait_lite_drive();
    s_axil_aresetn = 1'b1;
    run_cycles(20);
    check_all_registers();
    finish_run(20);
  endtask

  // Output queue full under backpressure
  task automatic test_backpressure();
    int emitted_before;
    int formed;
    int counted;

    watchdog_cycles = 12000;
    start_bench();
    program_carriers('{1, 6, 3, 9}, '{8, 3, 13, 8}, '{3, 300, 2999, 12}, '{400, 25, 2047, 400});
    for (int k = 0; k < CARRIERS; k++) begin
      marker_interval[k] = 48;
      start_traffic(k, 2 + 5 * k);
    end
    run_cycles(1300);

    // Stall far longer than the 16-word queue lasts. The queue keeps at most one whole group, and a group can
    // still be in the transform at either end of the stall, so all but three of the groups formed must drop.
    allow_group_drops = 1'b1;
    note("m_axis_tready low for 800 cycles");
    ready_percent = 0;
    emitted_before = emitted_groups;
    run_cycles(800);
    formed = emitted_groups - emitted_before;
    request_read(REQUEST_COMPLETE, ADDRESS_SYMBOL_DROPS);
    counted = int'(read_data[15:0]);
    note($sformatf("SYMBOL_DROPS %0d after a stall in which %0d groups were formed", counted, formed));
    if (counted < formed - 3 || counted > formed + 1)
      fail($sformatf("SYMBOL_DROPS is %0d after a stall in which %0d groups were formed", counted, formed));

    // Release, and compare the count once every carrier has sent a later group
    ready_percent = 100;
    run_cycles(500);
    check_register(ADDRESS_SYMBOL_DROPS);

    // Trickle
    note("m_axis_tready at random");
    ready_percent = 30;
    run_cycles(700);
    ready_percent = 100;
    run_cycles(300);
    note("m_axis_tready low again");
    ready_percent = 0;
    run_cycles(300);
    ready_percent = 100;
    run_cycles(400);
    drain();
    if (groups_dropped == 0)
      fail("backpressure dropped no group");
    finish_run(20);
  endtask

  // Assert and release each reset with the synchronizers bypassed
  // A write and a read wait at the port through each reset, so a ready that leaves reset early takes them.
  task automatic check_test_mode_resets();
    longint release_cycle;

    note("test mode: registers written");
    wait_lite_drive();
    test_mode = 1'b1;
    configure_carrier(2, 77, 5);
    set_scramble_code(1, 321);
    check_all_registers();

    // Core reset with a write and a read offered
    note("test mode: core reset with a write and a read offered");
    wait_lite_drive();
    rst_n = 1'b0;
    fork
      request_write(REQUEST_COMPLETE, carrier_cfg_address(0), {12'h000, 4'd3, 7'h00, 9'd12}, 1'b1, 1'b0, 4'hF, 40,
                    1'b1);
      request_read(REQUEST_COMPLETE, scramble_x_address(1), 1'b1, 1'b0, 40, 1'b1);
      begin
        repeat (12)
          wait_lite_drive();
        rst_n = 1'b1;
        release_cycle = lite_cycle;
        note("test mode: core reset released");
      end
    join
    if (write_accepted_cycle - release_cycle > 8 || read_accepted_cycle - release_cycle > 8)
      fail($sformatf("test mode: write and read accepted %0d and %0d lite cycles after the core reset",
                     write_accepted_cycle - release_cycle, read_accepted_cycle - release_cycle));
    check_all_registers();

    // Lite reset with a write and a read offered
    note("test mode: lite reset with a write and a read offered");
    configure_carrier(3, 33, 2);
    wait_lite_drive();
    s_axil_aresetn = 1'b0;
    fork
      request_write(REQUEST_COMPLETE, scramble_x_address(0), 32'h0000_2345, 1'b1, 1'b0, 4'hF, 40, 1'b1);
      request_read(REQUEST_COMPLETE, carrier_cfg_address(3), 1'b1, 1'b0, 40, 1'b1);
      begin
        repeat (12)
          wait_lite_drive();
        s_axil_aresetn = 1'b1;
        release_cycle = lite_cycle;
        note("test mode: lite reset released");
      end
    join
    if (write_accepted_cycle - release_cycle > 8 || read_accepted_cycle - release_cycle > 8)
      fail($sformatf("test mode: write and read accepted %0d and %0d lite cycles after the lite reset",
                     write_accepted_cycle - release_cycle, read_accepted_cycle - release_cycle));
    check_all_registers();

    // Leave test mode
    wait_lite_drive();
    test_mode = 1'b0;
    note("test mode left");
    run_cycles(8);
    check_all_registers();
  endtask

  // Register map and channels
  task automatic test_registers();
    logic [31:0] mask;
    int same_cycle;
    int later_cycle;
    logic [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h030, 12'h03C, 12'h100, 12'h3FC, 12'h600, 12'hFFC};
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [3:0] strobes [$];
    int taps [$] = '{0, 1, 17, 31};

    watchdog_cycles = 12000;
    start_bench();

    // Check reset values
    note("reset values");
    addresses = '{ADDRESS_INPUT_DROPS, ADDRESS_SYMBOL_DROPS};
    for (int k = 0; k < CARRIERS; k++) begin
      addresses.push_back(carrier_cfg_address(k));
      addresses.push_back(scramble_x_address(k));
      foreach (taps[i])
        addresses.push_back(coef_address(k, taps[i]));
    end
    addresses = {addresses, unmapped};
    foreach (addresses[i])
      check_register(addresses[i]);

    // Read back every register
    note("read-back");
    for (int k = 0; k < CARRIERS; k++) begin
      write_register(carrier_cfg_address(k), {12'h000, 4'(3 * k + 4), 7'h00, 9'(121 * k + 9)});
      write_register(scramble_x_address(k), 32'h0002_0000 | (32'h0001_5A5A ^ 32'(k * 32'h1111)));
    end
    check_all_registers();

    // Write with offsets, strobes and coefficients
    note("address bits 1:0, strobes and coefficients");
    addresses = '{coef_address(2, 9), coef_address(3, 31), carrier_cfg_address(0) | 12'h003,
                  carrier_cfg_address(1), scramble_x_address(3) | 12'h001};
    values = '{32'h0ABC_0123, 32'h0800_07FF, {12'h000, 4'd15, 7'h00, 9'd480}, {12'h000, 4'd1, 7'h00, 9'd17},
               32'h0003_FFFF};
    strobes = '{4'hF, 4'hF, 4'hF, 4'h0, 4'h1};
    foreach (addresses[i]) begin
      write_register(addresses[i], values[i], strobes[i]);
      check_register(addresses[i] ^ 12'(i % 3));
    end

    // Write read-only and unmapped addresses
    note("read-only and unmapped addresses");
    addresses = {ADDRESS_INPUT_DROPS, ADDRESS_SYMBOL_DROPS, unmapped};
    foreach (addresses[i]) begin
      request_write(REQUEST_COMPLETE, addresses[i], 32'hDEAD_BEEF ^ 32'(i), 1'b1, 1'b0, 4'hF, 64, i >= 2);
      check_register(addresses[i]);
    end
    check_all_registers();

    // Test the DELAY limit
    note("DELAY limit");
    values = '{{12'h000, 4'd6, 7'h00, 9'd100}, {12'h000, 4'd2, 7'h00, 9'd481}, {12'h000, 4'd3, 7'h00, 9'd511},
               {12'h000, 4'd9, 7'h00, 9'd480}, {12'h000, 4'd5, 7'h00, 9'd488}, {12'h000, 4'd0, 7'h00, 9'd0}};
    foreach (values[i]) begin
      write_register(carrier_cfg_address(2), values[i]);
      check_register(carrier_cfg_address(2));
    end

    // Read beside a write
    note("read beside a write to the same register");
    same_cycle = 0;
    later_cycle = 0;
    for (int lag = 0; lag < 4; lag++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      expected_read(carrier_cfg_address(1), old_value, mask);
      new_value = {12'h000, 4'(lag + 2), 7'h00, 9'(40 * lag + 1)};
      fork
        request_write(REQUEST_COMPLETE, carrier_cfg_address(1), new_value);
        begin
          repeat (lag / 2)
            wait_lite_drive();
          request_read(REQUEST_COMPLETE, carrier_cfg_address(1));
        end
      join
      if (read_accepted_cycle <= write_accepted_cycle && (read_data & mask) !== (old_value & mask))
        fail($sformatf("read accepted with or before the write returns 0x%08h, not the old 0x%08h", read_data,
                       old_value));
      if (read_accepted_cycle > write_accepted_cycle && (read_data & mask) !== (new_value & mask))
        fail($sformatf("read accepted after the write returns 0x%08h, not the new 0x%08h", read_data, new_value));
      if (read_accepted_cycle == write_accepted_cycle)
        same_cycle++;
      if (read_accepted_cycle > write_accepted_cycle)
        later_cycle++;
    end
    if (same_cycle == 0 || later_cycle == 0)
      fail($sformatf("reads beside a write: %0d in the same cycle, %0d later", same_cycle, later_cycle));

    // Write behind a pending response
    note("pending responses");
    request_write(REQUEST_BEGIN, scramble_x_address(0), 32'h0000_0ABC, 1'b0);
    wait_lite_drive();
    s_axil_awaddr = scramble_x_address(1);
    s_axil_wdata = 32'h0000_0DEF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (4) begin
      @(lite_sample);
      if (s_axil_awready || s_axil_wready)
        fail("a write was accepted while a write response was pending");
    end

    // Read while the response waits
    fork
      begin
        wait_lite_drive();
        s_axil_bready = 1'b1;
        forever begin
          @(lite_sample);
          if (s_axil_awready && s_axil_wready)
            break;
        end
        void'(note_register_write(scramble_x_address(1), 32'h0000_0DEF));
        wait_lite_drive();
        idle_write_channels();
        @(lite_sample);
        while (!s_axil_bvalid)
          @(lite_sample);
        wait_lite_drive();
        s_axil_bready = 1'b0;
      end
      begin
        request_read(REQUEST_COMPLETE, scramble_x_address(0), 1'b1, 1'b0, 64, 1'b1);
      end
    join
    check_register(scramble_x_address(1));

    // Read behind a pending response
    request_read(REQUEST_BEGIN, carrier_cfg_address(0), 1'b0);
    wait_lite_drive();
    s_axil_araddr = carrier_cfg_address(1);
    s_axil_arvalid = 1'b1;
    repeat (4) begin
      @(lite_sample);
      if (s_axil_arready)
        fail("a read was accepted while a read response was pending");
    end
    request_read(REQUEST_COLLECT);
    check_read_data(carrier_cfg_address(0));
    forever begin
      @(lite_sample);
      if (s_axil_arready)
        break;
    end
    wait_lite_drive();
    idle_read_channels();
    request_read(REQUEST_COLLECT);
    check_read_data(carrier_cfg_address(1));

    // Offer address or data alone
    note("address without data");
    for (int channel = 0; channel < 2; channel++) begin
      wait_lite_drive();
      s_axil_awaddr = carrier_cfg_address(3);
      s_axil_wdata = 32'h0000_0005;
      s_axil_awvalid = channel == 0;
      s_axil_wvalid = channel == 1;
      repeat (4) begin
        @(lite_sample);
        if (s_axil_awready || s_axil_wready)
          fail("a write was accepted with only one of AWVALID and WVALID");
      end
      wait_lite_drive();
      idle_write_channels();
    end
    check_all_registers();
    check_test_mode_resets();
    finish_run(0);
  endtask

  // Largest DELAY with back-to-back bursts
  task automatic test_delay_max();
    watchdog_cycles = 12000;
    start_bench();
    program_carriers('{0, 5, 9, 2}, '{8, 8, 8, 8}, '{640, 9, 4242, 100}, '{400, 400, 400, 400});

    // Fill every carrier 0 address
    note("filling carrier 0");
    marker_next[0] = 1'b1;
    for (int burst_index = 0; burst_index < 66; burst_index++) begin
      int carriers [$];
      int offsets [$];
      bit markers [$];
      for (int i = 0; i < 8; i++) begin
        carriers.push_back(0);
        offsets.push_back(i);
      end
      script_words(carriers, offsets, markers);
      run_cycles(44);
    end
    wait_idle();

    // Switch to DELAY 480 and refuse 481
    note("carrier 0 at DELAY 480, then 481 refused");
    configure_carrier(0, 480, 8);
    check_register(carrier_cfg_address(0));
    configure_carrier(0, 481, 3);
    check_register(carrier_cfg_address(0));
    for (int k = 0; k < CARRIERS; k++)
      start_traffic(k, 6 * k);
    run_cycles(400);
    for (int i = 0; i < 5; i++) begin
      burst(0, 8);
      run_cycles(100);
    end

    // Reach 16 pending chips. The words after the gap stay muted for the rest of the run, because the next
    // frame start of carrier 0 is 487 chips away.
    note("carrier 0 burst of 20");
    traffic_on[0] = 1'b0;
    wait_carrier_idle(0, 1);
    begin
      int carriers [$];
      int offsets [$];
      bit markers [$];
      for (int i = 0; i < 20; i++) begin
        carriers.push_back(0);
        offsets.push_back(i);
      end
      script_words(carriers, offsets, markers);
    end
    run_cycles(300);
    if (max_pending[0] != PENDING_LIMIT)
      fail($sformatf("carrier 0 reached %0d pending chips, not %0d", max_pending[0], PENDING_LIMIT));
    finish_run(25);
  endtask

  // Markers, scrambling codes and OVSF codes
  task automatic test_frames();
    int delays [CARRIERS] = '{0, 37, 0, 0};

    watchdog_cycles = 12000;
    start_bench();
    for (int k = 0; k < CARRIERS; k++) begin
      load_single_tap(k);
      configure_carrier(k, delays[k], 6);
      pattern_mode[k] = PATTERN_SINGLE;
    end
    set_scramble_code(0, 1234);
    set_scramble_code(1, 4800);
    set_scramble_code(3, 5000);

    // Plan early, neighbouring and missing markers
    marker_words[0] = '{0, 48, 69, 101, 102};

    // Replace a marker before its use
    marker_words[1] = '{0, 60, 64, 124};

    // Keep the reset code
    marker_interval[2] = 32;

    // Change the code at the next marker
    marker_words[3] = '{0, 120};

    // Cover all 15 codes
    pattern_code = '{0, 4, 0, 10};

    for (int k = 0; k < CARRIERS; k++)
      start_traffic(k, 5 * k);
    while (words_sent[3] < 80)
      @(negedge clk);
    note("new code for carrier 3 without a marker");
    traffic_on[3] = 1'b0;
    wait_carrier_idle(3);
    set_scramble_code(3, 9001);
    start_traffic(3, 15);
    while (words_sent[0] < 190)
      @(negedge clk);
    note($sformatf("words sent %0d, %0d, %0d, %0d", words_sent[0], words_sent[1], words_sent[2], words_sent[3]));
    drain();
    for (int n = 1; n <= CODES; n++) begin
      if (verified_codes[n] == 0)
        fail($sformatf("no clean symbol of code %0d was checked", n));
    end
    note($sformatf("clean single-code symbols per code: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                   verified_codes[1], verified_codes[2], verified_codes[3], verified_codes[4], verified_codes[5],
                   verified_codes[6], verified_codes[7], verified_codes[8], verified_codes[9], verified_codes[10],
                   verified_codes[11], verified_codes[12], verified_codes[13], verified_codes[14], verified_codes[15]));
    finish_run(30);
  endtask

  // Full-scale and saturated symbols
  // No marker is sent, so every code comes from the generator loaded at reset and the run does not depend on the
  // frame reference. Equalized chip n then carries chip n - 7 - DELAY, and the pattern starts at that position.
  task automatic test_full_scale();
    int modes [CARRIERS] = '{PATTERN_FULL, PATTERN_SATURATE, PATTERN_FULL, PATTERN_SATURATE};
    int delays [CARRIERS] = '{0, 3, 11, 6};

    watchdog_cycles = 9000;
    start_bench();
    for (int k = 0; k < CARRIERS; k++) begin
      load_single_tap(k, 12'h7FF);
      configure_carrier(k, delays[k], modes[k] == PATTERN_FULL ? 7 : 6);
      pattern_mode[k] = modes[k];
      pattern_position[k] = REFERENCE_LAG + delays[k];
    end
    note("carriers 0 and 2 at 2031, carriers 1 and 3 saturated");
    for (int k = 0; k < CARRIERS; k++)
      start_traffic(k, 5 * k);
    while (words_sent[3] < 320)
      @(negedge clk);
    drain();
    note($sformatf("%0d full-scale and %0d saturated groups checked against their amplitudes, %0d chips at +4096",
                   verified_full_scale, verified_saturated, overflow_chips));
    if (verified_full_scale < 24 || verified_saturated < 24)
      fail("too few full-scale or saturated groups were checked");
    if (overflow_chips == 0)
      fail("no chip reached +4096 in the descrambler");
    finish_run(60);
  endtask

  // Symbol boundaries and code loads at the reference chip
  // Markers sit away from multiples of 16, so a design that restarts at another window chip sends every later
  // symbol shifted. Carriers 2 and 3 add echoes on every other tap.
  task automatic test_frame_reference();
    int delays [CARRIERS] = '{0, 9, 4, 23};
    int codes [CARRIERS] = '{300, 4444, 12, 6000};

    watchdog_cycles = 9000;
    start_bench();
    for (int k = 0; k < CARRIERS; k++) begin
      load_main_path(k, k < 2 ? 0 : 5);
      configure_carrier(k, delays[k], 6);
      set_scramble_code(k, codes[k]);
      pattern_mode[k] = PATTERN_MULTI;
      pattern_exact[k] = k < 2;
    end
    marker_words[0] = '{0, 37, 90, 141, 203};
    marker_words[1] = '{3, 70, 133, 190};
    marker_words[2] = '{0, 50, 115, 180};
    marker_words[3] = '{5, 77, 150};
    for (int k = 0; k < CARRIERS; k++)
      start_traffic(k, 5 * k + 2);

    // Change the codes well before the next marker of each carrier
    while (words_sent[3] < 55)
      @(negedge clk);
    note("new scrambling codes for the next frames");
    set_scramble_code(1, 5555);
    set_scramble_code(3, 7);
    while (words_sent[3] < 125)
      @(negedge clk);
    set_scramble_code(0, 8100);
    set_scramble_code(2, 2);
    while (words_sent[0] < 240)
      @(negedge clk);
    drain();
    note($sformatf("%0d groups checked against their code amplitudes", verified_groups));
    if (verified_groups < 20)
      fail("too few groups were checked against their code amplitudes");
    finish_run(40);
  endtask

  // Pulse rst_n a given time after a rising edge of the lite clock
  task automatic pulse_core_reset(real offset, real width);
    wait_lite_drive();
    #(offset - half_period);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // Short core resets after register writes
  // A reset that cleared the write toggle while the core still compared it would repeat the last write.
  task automatic test_core_reset_writes();
    real widths [$] = '{2.5, 11.0};
    real offset;
    int carrier;

    watchdog_cycles = 12000;
    start_bench();
    load_single_tap(0, 12'h000);

    // End on a CARRIER_CFG write after an odd number of writes
    foreach (widths[w]) begin
      for (int phase = 0; phase < 13; phase++) begin
        offset = half_period + 0.9 + 2.0 * phase;
        carrier = phase % CARRIERS;
        if (writes_since_reset % 2 == 1)
          set_scramble_code(carrier, 11 * phase + 1);
        configure_carrier(carrier, 17 + 19 * phase, 1 + phase % 15);
        run_cycles(6);
        note($sformatf("%0.1f ns pulse %0.1f ns after a lite clock edge, write count %0d since the last reset",
                       widths[w], offset - 2.0 * period_ns * $floor(offset / (2.0 * period_ns)), writes_since_reset));
        pulse_core_reset(offset, widths[w]);
        run_cycles(8);
        check_register(carrier_cfg_address(carrier));
      end
      check_all_registers();
    end

    // Repeat once with an even number of writes and once with a long pulse
    note("short pulse after an even number of writes");
    configure_carrier(1, 40, 4);
    configure_carrier(2, 41, 5);
    run_cycles(6);
    pulse_core_reset(half_period + 5.0, 2.5);
    run_cycles(8);
    check_all_registers();
    note("pulse of 20 cycles after an odd number of writes");
    configure_carrier(3, 42, 6);
    run_cycles(6);
    pulse_core_reset(half_period + 3.0, 20.0 * period_ns);
    run_cycles(8);
    check_all_registers();

    // A coefficient written well before a short reset must hold its value. The response waits over the reset.
    note("tap 16 of carrier 0 written three cycles before a short reset, response taken after it");
    request_write(REQUEST_BEGIN, coef_address(0, 16), 32'h0000_0040, 1'b0);
    run_cycles(3);
    pulse_core_reset(half_period + 9.0, 2.5);
    request_write(REQUEST_COLLECT);
    if (write_response !== RESPONSE_OKAY)
      fail($sformatf("the coefficient write responds %0d after the reset", write_response));
    run_cycles(8);
    check_all_registers();

    // Send a pattern through tap 16
    configure_carrier(0, 2, 6);
    set_scramble_code(0, 31);
    pattern_mode[0] = PATTERN_SINGLE;
    marker_next[0] = 1'b1;
    start_traffic(0, 4);
    while (words_sent[0] < 120)
      @(negedge clk);
    drain();
    note($sformatf("%0d groups checked against their code amplitudes", verified_groups));
    if (verified_groups < 5)
      fail("too few groups were checked after the coefficient write");
    finish_run(5);
  endtask

  // Send one word and wait until the reference has taken or dropped it
  task automatic send_word(int carrier, bit marker);
    int carriers [$];
    int offsets [$];
    bit markers [$];
    carriers.push_back(carrier);
    offsets.push_back(0);
    markers.push_back(marker);
    script_words(carriers, offsets, markers);
    run_cycles(4);
  endtask

  // Send a word in every cycle until one drops, and give the chip counter at the drop
  task automatic send_until_drop(int carrier, output int chip);
    int carriers [$];
    int offsets [$];
    bit markers [$];
    int drops;
    carriers.push_back(carrier);
    offsets.push_back(0);
    drops = input_drops[carrier];
    while (input_drops[carrier] == drops) begin
      script_words(carriers, offsets, markers);
      @(negedge clk);
    end
    chip = chip_counter[carrier];

    // Let the words in flight land
    run_cycles(4);
  endtask

  // Send words one every 20 cycles, marking the given word numbers of the run
  task automatic send_spaced(int carrier, int count, int marked [$]);
    int first;
    first = words_sent[carrier];
    foreach (marked[i])
      marker_words[carrier].push_back(first + marked[i]);
    start_traffic(carrier, 3);
    while (words_sent[carrier] < first + count)
      @(negedge clk);
    traffic_on[carrier] = 1'b0;
  endtask

  // Two drops with a marker written between them
  // The second drop discards the marker, so carrier 0 stays muted from the first gap until the frame start of the
  // marker written after both.
  task automatic test_double_gap();
    int first_gap;
    int second_gap;
    int late_marker;
    int marked [$];

    // Run past ten failures, so that the symptom check is reached on a failing design
    watchdog_cycles = 16000;
    fail_limit = 40;
    start_bench();
    load_random_taps(0, 400);
    configure_carrier(0, 100, 8);
    set_scramble_code(0, 2222);

    // Fill the banks at the usual rate
    note("carrier 0 at DELAY 100, 150 words at one every 20 cycles");
    marked = '{0};
    send_spaced(0, 150, marked);
    wait_carrier_idle(0);

    // Send back to back until a word drops
    send_until_drop(0, first_gap);
    note($sformatf("first drop, gap before chip %0d", first_gap));

    // Take five chips from the gap on, the third marked. A word is sent only with room for it, so it is taken.
    while (wrap_chip(chip_counter[0] - first_gap) < 5) begin
      while (pending[0] > PENDING_LIMIT - 2)
        @(negedge clk);
      send_word(0, wrap_chip(chip_counter[0] - first_gap) == 2);
    end
    if (!marker_valid[0] || marker_chip[0] != wrap_chip(first_gap + 2))
      fail($sformatf("stimulus left no marker on chip %0d", wrap_chip(first_gap + 2)));
    note($sformatf("chips %0d to %0d taken, marker on chip %0d", first_gap, wrap_chip(first_gap + 4),
                   wrap_chip(first_gap + 2)));

    // Send back to back again until a second word drops, well before the first gap is released
    send_until_drop(0, second_gap);
    note($sformatf("second drop at chip %0d with the gap before chip %0d held, marker %0s", second_gap, gap_chip[0],
                   marker_valid[0] ? "kept" : "discarded"));

    // Send 200 words at the usual rate, a marked word, and words for its frame start and six groups
    marked = '{200};
    fork
      send_spaced(0, 200 + 1 + REFERENCE_LAG + 100 + 6 * 16, marked);
      begin
        while (!muted[0])
          @(negedge clk);
        note($sformatf("carrier 0 muted from reference chip %0d", first_gap));
        while (marker_words[0].size() > 0)
          @(negedge clk);
        run_cycles(4);
        late_marker = marker_chip[0];
        while (muted[0])
          @(negedge clk);
        note($sformatf("frame start of chip %0d ends the mute", late_marker));

        // Count the groups sent by then, after those finished before the frame start have arrived
        run_cycles(200);
        if (group_cycles[0].size() != group_number[0])
          fail($sformatf("carrier 0 sent %0d groups before the frame start of chip %0d, the reference %0d",
                         group_cycles[0].size(), late_marker, group_number[0]));
        else
          note($sformatf("carrier 0 sent no group between reference chip %0d and the frame start of chip %0d",
                         first_gap, late_marker));
      end
    join
    drain();
    finish_run(6);
  endtask

  // Lower DELAY to 0 over a stored gap or marker, then send 700 words
  // The stored chip lies behind the first reference chip at DELAY 0, so neither a mute nor a frame start may
  // follow one lap, 512 chips, later.
  task automatic lower_delay(int stored, int marked [$]);
    int counter;
    int lap;
    int lap_groups;
    int frame_groups;
    int frame_chip;
    int matched;
    int sent_before;
    int due_before;

    sent_before = group_cycles[0].size();
    due_before = group_number[0];
    configure_carrier(0, 0, 8);
    counter = chip_counter[0];
    lap = wrap_chip(stored + REFERENCE_LAG - counter);
    note($sformatf("DELAY 0 at chip %0d, equalized chip %0d is one lap after stored chip %0d", counter,
                   wrap_chip(counter + lap), stored));
    fork
      send_spaced(0, 700, marked);
      begin

        // Note the next group at the lap
        while (wrap_chip(chip_counter[0] - counter) <= lap || pending[0] > 0)
          @(negedge clk);
        lap_groups = group_number[0];
        note($sformatf("equalized chip %0d retired", wrap_chip(counter + lap)));

        // Wait for the frame start of the last marker
        frame_chip = wrap_chip(counter + marked[marked.size() - 1]);
        while (!marker_valid[0] || marker_chip[0] != frame_chip)
          @(negedge clk);
        while (marker_valid[0])
          @(negedge clk);
        frame_groups = group_number[0];
        note($sformatf("frame start of chip %0d, groups %0d to %0d lie between", frame_chip, lap_groups,
                       frame_groups - 1));

        // Check for a mute one lap on
        run_cycles(200);
        if (group_cycles[0].size() - sent_before != group_number[0] - due_before)
          fail($sformatf("carrier 0 sent %0d groups in this run before the frame start of chip %0d, the reference %0d",
                         group_cycles[0].size() - sent_before, frame_chip, group_number[0] - due_before));
      end
    join
    drain();

    // Check for a frame start one lap on, by the groups that followed
    matched = 0;
    foreach (matched_groups[0][i]) begin
      if (matched_groups[0][i] >= lap_groups && matched_groups[0][i] < frame_groups)
        matched++;
    end
    if (frame_groups - lap_groups < 4 || matched != frame_groups - lap_groups)
      fail($sformatf("%0d of the %0d groups from equalized chip %0d to the frame start of chip %0d match", matched,
                     frame_groups - lap_groups, wrap_chip(counter + lap), frame_chip));
    else
      note($sformatf("all %0d groups one lap after chip %0d match", matched, stored));
  endtask

  // A gap and a marker left stored by lowering DELAY from 200 to 0
  task automatic test_delay_lowered();
    int carriers [$];
    int offsets [$];
    bit markers [$];
    int marked [$];

    // Run past ten failures, so that both runs are reached on a failing design
    watchdog_cycles = 40000;
    fail_limit = 60;
    start_bench();
    load_random_taps(0, 400);
    configure_carrier(0, 200, 8);
    set_scramble_code(0, 3333);

    // Run 1: hold a gap through the DELAY write
    note("run 1: carrier 0 at DELAY 200, 30 words back to back");
    for (int i = 0; i < 30; i++) begin
      carriers.push_back(0);
      offsets.push_back(i);
    end
    script_words(carriers, offsets, markers);
    run_cycles(30 + 200);
    if (!gap_held[0])
      fail("stimulus: the burst of 30 left no gap");
    note($sformatf("%0d words dropped, gap before chip %0d; 40 words at one every 20 cycles, the last marked",
                   input_drops[0], gap_chip[0]));
    marked = '{39};
    send_spaced(0, 40, marked);
    wait_carrier_idle(0);
    marked = '{5, 650};
    lower_delay(gap_chip[0], marked);

    // Run 2: hold a marker through the DELAY write
    note("run 2: carrier 0 at DELAY 200, 60 words at one every 20 cycles, the eleventh marked");
    configure_carrier(0, 200, 8);
    marked = '{10};
    send_spaced(0, 60, marked);
    wait_carrier_idle(0);
    if (!marker_valid[0])
      fail("stimulus: the marker of run 2 was used before the DELAY write");
    marked = '{650};
    lower_delay(marker_chip[0], marked);
    finish_run(40);
  endtask

  // Pick a test by name
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "burst": test_burst();
      "contention": test_contention();
      "retire_order": test_retire_order();
      "retire_pairs": test_retire_pairs();
      "core_reset": test_core_reset();
      "lite_reset": test_lite_reset();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "delay_max": test_delay_max();
      "frames": test_frames();
      "full_scale": test_full_scale();
      "frame_reference": test_frame_reference();
      "core_reset_writes": test_core_reset_writes();
      "double_gap": test_double_gap();
      "delay_lowered": test_delay_lowered();
      default: begin
        $display("BENCH FAIL: unknown test %s", name);
        $finish;
      end
    endcase
  endtask

  // Main

  initial begin
    int seed;
    error_count = 0;
    watchdog_cycles = 20000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    // +revision=b makes the reference follow revision B's grant rule
    begin
      string revision;
      revision = "a";
      void'($value$plusargs("revision=%s", revision));
      if (revision != "a" && revision != "b") begin
        $display("BENCH FAIL: unknown revision %s", revision);
        $finish;
      end
      revision_b = revision == "b";
    end
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 32'h9E37_79B9 * 32'(seed + 7 * stream + test_name.len()) | 32'h1;
    build_gold_sequences();
    next_test = "";
    void'($value$plusargs("then=%s", next_test));
    run_test(test_name);

    // Run a second test after the first, from a fresh reset
    // The bench has a limit on its number of runs, so related tests share one.
    if (next_test != "") begin
      test_name = next_test;
      next_test = "";
      watchdog_start = cycle;
      run_test(test_name);
    end
  end

endmodule
