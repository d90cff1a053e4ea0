package pcx_tb_pkg;

  typedef logic [511:0] record_t;

  typedef struct packed {
    record_t     record;
    logic [15:0] tag;
    logic [31:0] serial;
    logic [15:0] gap;
  } patch_t;

  // record fields
  localparam int ID0 = 0;
  localparam int FACTOR0 = 2;
  localparam int SERIAL_DWORD = 15;

  // domains and partitioning modes
  localparam int QUAD = 0;
  localparam int TRI = 1;
  localparam int ISOLINE = 2;
  localparam int RESERVED = 3;
  localparam int INTEGER = 0;
  localparam int POW2 = 1;
  localparam int FRACTIONAL_ODD = 2;
  localparam int FRACTIONAL_EVEN = 3;

  // fp32 constants
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] TWO = 32'h4000_0000;
  localparam logic [31:0] SIXTY_THREE = 32'h427C_0000;
  localparam logic [31:0] SIXTY_FOUR = 32'h4280_0000;

  // ring flit
  localparam int VALID_BIT = 47;
  localparam int RESPONSE_BIT = 46;
  localparam int WRITE_BIT = 45;
  localparam int ERROR_BIT = 44;

  // stations
  localparam int TOP = 8;

  // slice registers
  localparam logic [7:0] STATION = 8'h00;
  localparam logic [7:0] QUEUE_LEVEL = 8'h01;
  localparam logic [7:0] PATCHES_IN = 8'h02;
  localparam logic [7:0] PATCHES_CULLED = 8'h03;
  localparam logic [7:0] RECORDS_SENT = 8'h04;
  localparam logic [7:0] RECORDS_DELIVERED = 8'h05;
  localparam logic [7:0] SLICE_ERRORS = 8'h06;
  localparam logic [7:0] SCRATCH = 8'h07;

  // top registers
  localparam logic [7:0] NEXT_SEQ = 8'h01;
  localparam logic [7:0] DEST_ENABLE = 8'h02;
  localparam logic [7:0] TOP_ERRORS = 8'h03;
  localparam logic [7:0] FORCED_RETIRES = 8'h04;
  localparam logic [7:0] RETIRE_HEAD = 8'h05;
  localparam logic [7:0] RETIRED = 8'h06;
  localparam logic [7:0] HEAD = 8'h08;
  localparam logic [7:0] WORK = 8'h10;
  localparam logic [7:0] CREDITS = 8'h18;

  // stimulus shared by the engine models
  patch_t hull_queue [8][$];
  int     tess_pace [8];
  int     tess_stall_percent [8];
  bit     tess_hold [8];
  int     credit_inject [8];
  int     tess_take_limit [8];
  int     drop_burst [8];
  int     extra_credit [8];
  int     credit_withhold [8];
  int     credits_kept [8];
  int     credit_release [8];
  int     hull_pause_percent = 0;

  // checking
  int          error_count = 0;
  int          error_limit = 10;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR at %t: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // xorshift, so that both simulators draw the same stimulus
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [31:0] get_dword(record_t record, int index);
    return record[32*index +: 32];
  endfunction

  function automatic record_t set_dword(record_t record, int index, logic [31:0] value);
    record_t result = record;
    result[32*index +: 32] = value;
    return result;
  endfunction

  // factor rules and work estimate
  class reference;

    static function int msb_index(logic [31:0] value);
      int index = 0;
      for (int i = 0; i < 32; i++)
        if (value[i])
          index = i;
      return index;
    endfunction

    // value * 2^-scale as fp32, value > 0 and exact
    static function logic [31:0] fixed_to_float(logic [31:0] value, int scale);
      int top = msb_index(value);
      logic [31:0] mantissa = value << (31 - top);
      logic [7:0] exponent = 8'(127 + top - scale);
      return {1'b0, exponent, mantissa[30:8]};
    endfunction

    static function bit is_nan(logic [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] != 0;
    endfunction

    static function bit is_zero(logic [31:0] x);
      return x[30:0] == 0;
    endfunction

    static function logic [31:0] low_limit(int mode);
      return mode == FRACTIONAL_EVEN ? TWO : ONE;
    endfunction

    static function logic [31:0] high_limit(int mode);
      return mode == FRACTIONAL_ODD ? SIXTY_THREE : SIXTY_FOUR;
    endfunction

    // negative values, zeros, nans and denormals clamp to lo
    static function logic [31:0] clamp_factor(logic [31:0] x, int mode);
      logic [31:0] lo = low_limit(mode);
      logic [31:0] hi = high_limit(mode);
      if (x[31] || x[30:23] == 0 || is_nan(x))
        return lo;
      if (x[30:23] == 8'hFF)
        return hi;
      if (x < lo)
        return lo;
      if (x > hi)
        return hi;
      return x;
    endfunction

    // x is a positive normal in [1, 64]
    static function logic [31:0] ceil_integer(logic [31:0] x);
      int exponent = int'(x[30:23]) - 127;
      logic [23:0] significand = {1'b1, x[22:0]};
      int fraction_bits = 23 - exponent;
      logic [23:0] whole = significand >> fraction_bits;
      logic [23:0] rest = significand & ((24'd1 << fraction_bits) - 24'd1);
      if (rest != 0)
        whole = whole + 24'd1;
      return 32'(whole);
    endfunction

    static function logic [31:0] round_factor(logic [31:0] x, int mode);
      int exponent = int'(x[30:23]) - 127;
      logic [23:0] significand = {1'b1, x[22:0]};
      int fraction_bits;
      logic [23:0] steps;
      logic [23:0] rest;
      logic [23:0] half;

      case (mode)
        INTEGER:
          return fixed_to_float(ceil_integer(x), 0);

        POW2:
          if (x[22:0] == 0)
            return x;
          else
            return {1'b0, x[30:23] + 8'd1, 23'd0};

        default: begin
          fraction_bits = 15 - exponent;
          steps = significand >> fraction_bits;
          rest = significand & ((24'd1 << fraction_bits) - 24'd1);
          half = 24'd1 << (fraction_bits - 1);
          if (rest > half || (rest == half && steps[0]))
            steps = steps + 24'd1;
          return fixed_to_float(32'(steps), 8);
        end
      endcase
    endfunction

    static function bit factor_is_outer(int domain, int index);
      case (domain)
        QUAD:    return index <= 3;
        TRI:     return index <= 2;
        ISOLINE: return index <= 1;
        default: return 0;
      endcase
    endfunction

    static function bit factor_is_inner(int domain, int index);
      case (domain)
        QUAD:    return index == 4 || index == 5;
        TRI:     return index == 3;
        default: return 0;
      endcase
    endfunction

    static function void process_record(input record_t raw, output record_t processed, output bit cull,
                                           output int work);
      logic [31:0] id0 = get_dword(raw, ID0);
      int domain = int'(id0[1:0]);
      int mode = int'(id0[3:2]);
      logic [31:0] factor;

      processed = raw;
      cull = domain == RESERVED;
      work = 0;

      // cull test on outer factors
      for (int i = 0; i < 6; i++) begin
        factor = get_dword(raw, FACTOR0 + i);
        if (factor_is_outer(domain, i) && (is_zero(factor) || is_nan(factor)))
          cull = 1;
      end
      if (cull)
        return;

      // clamp and round every used factor
      for (int i = 0; i < 6; i++)
        if (factor_is_outer(domain, i) || factor_is_inner(domain, i)) begin
          factor = round_factor(clamp_factor(get_dword(raw, FACTOR0 + i), mode), mode);
          processed = set_dword(processed, FACTOR0 + i, factor);
        end

      // work estimate
      case (domain)
        QUAD:
          work = int'(ceil_integer(get_dword(processed, FACTOR0 + 4))) *
                 int'(ceil_integer(get_dword(processed, FACTOR0 + 5)));
        TRI:
          work = int'(ceil_integer(get_dword(processed, FACTOR0 + 3))) *
                 int'(ceil_integer(get_dword(processed, FACTOR0 + 3)));
        default:
          work = int'(ceil_integer(get_dword(processed, FACTOR0 + 0))) *
                 int'(ceil_integer(get_dword(processed, FACTOR0 + 1)));
      endcase
    endfunction

  endclass

  function automatic logic [47:0] request_flit(int station, logic [7:0] address, bit write, logic [31:0] data);
    return {1'b1, 1'b0, write, 1'b0, 4'(station), address, data};
  endfunction

  // random patches
  class stimulus;

    static function logic [31:0] corner_factor();
      case (random_range(0, 19))
        0:  return 32'h0000_0000;
        1:  return 32'h8000_0000;
        2:  return 32'h7F80_0000;
        3:  return 32'hFF80_0000;
        4:  return 32'h7FC0_0000;
        5:  return 32'h0000_0001;
        6:  return 32'h807F_FFFF;
        7:  return 32'hBF80_0000;
        8:  return 32'h3F00_0000;
        9:  return 32'h3F80_0000;
        10: return 32'h3FC0_0000;
        11: return 32'h427E_0000;
        12: return 32'h4280_0000;
        13: return 32'h4281_0000;
        14: return 32'h447A_0000;
        15: return 32'h3F80_8000;
        16: return 32'h3F81_0000;
        17: return 32'h3F80_4000;
        18: return 32'h427C_0000;
        default: return 32'h427C_0100;
      endcase
    endfunction

    static function logic [31:0] live_factor();
      logic [31:0] value;
      if (random_range(0, 9) == 0) begin
        value = corner_factor();
        if (reference::is_zero(value) || reference::is_nan(value))
          value = 32'h4000_0000;
        return value;
      end
      return {1'b0, 8'(random_range(124, 134)), 23'(random_word())};
    endfunction

    static function record_t random_record(int cull_percent);
      record_t raw;
      int      domain;
      for (int i = 0; i < 16; i++)
        raw = set_dword(raw, i, random_word());
      domain = random_range(0, 2);
      for (int i = 0; i < 6; i++)
        raw = set_dword(raw, FACTOR0 + i, live_factor());
      raw[1:0] = 2'(domain);
      if (random_range(0, 99) < cull_percent) begin
        if (random_range(0, 3) == 0)
          raw[1:0] = 2'd3;
        else
          raw = set_dword(raw, FACTOR0 + random_range(0, domain == QUAD ? 3 : domain == TRI ? 2 : 1),
                          random_range(0, 1) == 1 ? 32'hFFC0_0001 : {1'(random_range(0, 1)), 31'd0});
      end
      return raw;
    endfunction

  endclass

endpackage
