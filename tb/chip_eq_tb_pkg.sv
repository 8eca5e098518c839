// Testbench reference arithmetic

package chip_eq_tb_pkg;

  localparam int CARRIERS = 4;
  localparam int CHIPS = 512;
  localparam int TAPS = 32;
  localparam int CODES = 15;
  localparam int CHIP_PERIOD = 20;
  localparam int MAX_DELAY = 480;
  localparam int PENDING_LIMIT = 16;
  localparam int REFERENCE_LAG = 7;

  // Cycles from the last read grant of a chip to the descrambler
  localparam int RELEASE_LAG = 8;

  // Register map
  localparam logic [11:0] ADDRESS_INPUT_DROPS = 12'h000;
  localparam logic [11:0] ADDRESS_SYMBOL_DROPS = 12'h004;
  localparam logic [11:0] ADDRESS_CARRIER_CFG = 12'h010;
  localparam logic [11:0] ADDRESS_SCRAMBLE_X = 12'h020;
  localparam logic [11:0] ADDRESS_COEF = 12'h400;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [31:0] CARRIER_CFG_MASK = 32'h000F_01FF;
  localparam logic [31:0] SCRAMBLE_X_MASK = 32'h0003_FFFF;

  // Gold sequences of TS 25.213 section 5.2.2
  localparam int GOLD_LENGTH = 262143;
  localparam int GOLD_Q_OFFSET = 131072;

  typedef struct packed {
    logic [14:0][31:0] words;
    logic known;
    logic [1:0] carrier;
    logic [31:0] number;
  } symbol_group_t;

  // Pattern chips carry their symbol number and frame position through the banks
  typedef struct packed {
    logic valid;
    logic [15:0] symbol;
    logic [15:0] position;
  } pattern_tag_t;

  // Half the descrambled amplitude of each code
  typedef struct packed {
    logic [2:0] mode;
    logic exact;
    logic [15:1][7:0] amplitude_i;
    logic [15:1][7:0] amplitude_q;
  } pattern_symbol_t;

  // Pattern modes
  localparam int PATTERN_OFF = 0;
  localparam int PATTERN_SINGLE = 1;
  localparam int PATTERN_MULTI = 2;
  localparam int PATTERN_FULL = 3;
  localparam int PATTERN_SATURATE = 4;

  // A sample of 127 through a tap of 2047 at a GAIN_SHIFT of 7 rounds to 2031
  localparam int FULL_SCALE_CHIP = 2031;
  localparam int FULL_SCALE_SYMBOL = 16 * 2 * FULL_SCALE_CHIP / 2;
  localparam int SATURATED_SYMBOL_MIN = 16 * 4094 / 2;
  localparam int SATURATED_SYMBOL_MAX = (8 * 4095 + 8 * 4096) / 2;

  bit gold_x [GOLD_LENGTH + 18];
  bit gold_y [GOLD_LENGTH + 18];

  // Build both m-sequences
  function automatic void build_gold_sequences();
    for (int i = 0; i < 18; i++) begin
      gold_x[i] = (i == 0);
      gold_y[i] = 1'b1;
    end
    for (int i = 0; i < GOLD_LENGTH; i++) begin
      gold_x[i + 18] = gold_x[i + 7] ^ gold_x[i];
      gold_y[i + 18] = gold_y[i + 10] ^ gold_y[i + 7] ^ gold_y[i + 5] ^ gold_y[i];
    end
  endfunction

  function automatic bit gold_z(int code, int index);
    int x_index;
    int y_index;
    x_index = (index + code) % GOLD_LENGTH;
    y_index = index % GOLD_LENGTH;
    return gold_x[x_index] ^ gold_y[y_index];
  endfunction

  // Scrambling chip as +1 or -1
  function automatic int scramble_i(int code, int index);
    return gold_z(code, index) ? -1 : 1;
  endfunction

  function automatic int scramble_q(int code, int index);
    return gold_z(code, index + GOLD_Q_OFFSET) ? -1 : 1;
  endfunction

  // State x(n) to x(n + 17) of code n
  function automatic logic [17:0] scramble_state(int code);
    logic [17:0] state;
    for (int i = 0; i < 18; i++)
      state[i] = gold_x[(code + i) % GOLD_LENGTH];
    return state;
  endfunction

  function automatic int bit_reverse4(int value);
    return int'({value[0], value[1], value[2], value[3]});
  endfunction

  function automatic int hadamard_sign(int row, int column);
    return $countones(row & column & 15) % 2 == 1 ? -1 : 1;
  endfunction

  // OVSF chip from the code tree of TS 25.213 section 4.3.1.1
  function automatic int ovsf_chip(int code, int index);
    int chips [16];
    int length;
    chips[0] = 1;
    length = 1;
    for (int level = 3; level >= 0; level--) begin
      for (int i = 0; i < length; i++)
        chips[length + i] = ((code >> level) & 1) == 1 ? -chips[i] : chips[i];
      length = length * 2;
    end
    return chips[index];
  endfunction

  function automatic int sign_extend8(logic [7:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sign_extend12(logic [11:0] value);
    return int'(signed'(value));
  endfunction

  // Round and saturate to 12 bits
  function automatic int round_saturate(int sum, int shift);
    int value;
    value = shift == 0 ? sum : (sum + (1 << (shift - 1))) >>> shift;
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  function automatic logic [11:0] carrier_cfg_address(int carrier);
    return ADDRESS_CARRIER_CFG + 12'(4 * carrier);
  endfunction

  function automatic logic [11:0] scramble_x_address(int carrier);
    return ADDRESS_SCRAMBLE_X + 12'(4 * carrier);
  endfunction

  function automatic logic [11:0] coef_address(int carrier, int tap);
    return ADDRESS_COEF + 12'(4 * (32 * carrier + tap));
  endfunction

endpackage
