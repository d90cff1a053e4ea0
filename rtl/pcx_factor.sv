module pcx_factor (
  input  logic        clk,
  input  logic [31:0] factor,
  input  logic [1:0]  partitioning,
  input  logic        used,
  input  logic        outer,
  output logic [31:0] result,
  output logic [6:0]  whole,
  output logic        cull
);

  localparam logic [1:0] INTEGER = 2'd0;
  localparam logic [1:0] POW2 = 2'd1;
  localparam logic [1:0] FRACTIONAL_ODD = 2'd2;
  localparam logic [1:0] FRACTIONAL_EVEN = 2'd3;

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] mantissa;
  logic        exponent_max;
  logic        exponent_zero;
  logic        mantissa_zero;
  logic        not_a_number;
  logic        zero;

  logic        fractional;
  logic        below_low;
  logic        above_high;
  logic        to_low;
  logic        to_high;
  logic [31:0] low_bits;
  logic [31:0] high_bits;
  logic [6:0]  low_whole;
  logic [6:0]  high_whole;

  logic [2:0]  scale;
  logic [22:0] integer_mask;
  logic [22:0] round_mask;
  logic [22:0] guard_mask;
  logic [22:0] sticky_mask;
  logic [22:0] even_mask;
  logic [4:0]  position;
  logic        integer_fraction;
  logic        upper_fraction;
  logic        guard;
  logic        sticky;
  logic        even;
  logic        round_up;
  logic [6:0]  floor_whole;

  logic [31:0] kept_next;
  logic        round_up_next;
  logic [6:0]  whole_next;
  logic        whole_increment_next;
  logic        whole_double_next;

  logic [31:0] kept;
  logic        round_up_first;
  logic [4:0]  position_first;
  logic [6:0]  whole_first;
  logic        whole_increment;
  logic        whole_double;
  logic        cull_first;

  logic [31:0] increment;
  logic [6:0]  whole_second;

  // classification
  assign sign = factor[31];
  assign exponent = factor[30:23];
  assign mantissa = factor[22:0];
  assign exponent_max = &exponent;
  assign exponent_zero = ~|exponent;
  assign mantissa_zero = ~|mantissa;
  assign not_a_number = exponent_max & !mantissa_zero;
  assign zero = exponent_zero & mantissa_zero;

  // clamp limits
  assign fractional = partitioning[1];

  always_comb begin
    case (partitioning)
      FRACTIONAL_ODD: begin
        low_bits = 32'h3F80_0000;
        high_bits = 32'h427C_0000;
        low_whole = 7'd1;
        high_whole = 7'd63;
        below_low = exponent < 8'd127;
        above_high = (exponent > 8'd132) | ((exponent == 8'd132) & (mantissa > 23'h7C_0000));
      end
      FRACTIONAL_EVEN: begin
        low_bits = 32'h4000_0000;
        high_bits = 32'h4280_0000;
        low_whole = 7'd2;
        high_whole = 7'd64;
        below_low = exponent < 8'd128;
        above_high = (exponent > 8'd133) | ((exponent == 8'd133) & !mantissa_zero);
      end
      default: begin
        low_bits = 32'h3F80_0000;
        high_bits = 32'h4280_0000;
        low_whole = 7'd1;
        high_whole = 7'd64;
        below_low = exponent < 8'd127;
        above_high = (exponent > 8'd133) | ((exponent == 8'd133) & !mantissa_zero);
      end
    endcase
  end

  // negative values, zeros, denormals and NaN all go to the low limit, which also covers -inf
  assign to_low = sign | exponent_zero | not_a_number | below_low;
  assign to_high = !to_low & above_high;

  // rounding masks for a value in [1, 64], scale = exponent - 127
  assign scale = exponent[2:0] + 3'd1;
  assign integer_mask = 23'h7F_FFFF >> scale;
  assign round_mask = 23'h00_7FFF >> scale;
  assign guard_mask = 23'h00_4000 >> scale;
  assign sticky_mask = 23'h00_3FFF >> scale;
  assign even_mask = 23'h00_8000 >> scale;

  assign integer_fraction = |(mantissa & integer_mask);
  assign upper_fraction = |(mantissa & integer_mask & ~round_mask);
  assign guard = |(mantissa & guard_mask);
  assign sticky = |(mantissa & sticky_mask);
  assign even = |(mantissa & even_mask);
  assign floor_whole = {1'b1, mantissa[22:17]} >> (3'd6 - scale);

  always_comb begin
    case (partitioning)
      INTEGER: begin
        position = 5'd23 - {2'b00, scale};
        round_up = integer_fraction;
      end
      POW2: begin
        position = 5'd23;
        round_up = !mantissa_zero;
      end
      default: begin
        position = 5'd15 - {2'b00, scale};
        round_up = guard & (sticky | even);
      end
    endcase
  end

  // stage 1 selection
  always_comb begin
    kept_next = factor;
    round_up_next = 1'b0;
    whole_next = floor_whole;
    whole_increment_next = 1'b0;
    whole_double_next = 1'b0;

    if (used & to_low) begin
      kept_next = low_bits;
      whole_next = low_whole;
    end else if (used & to_high) begin
      kept_next = high_bits;
      whole_next = high_whole;
    end else if (used & (partitioning == POW2)) begin
      kept_next = {1'b0, exponent, 23'd0};
      round_up_next = round_up;
      whole_next = 7'd1 << scale;
      whole_double_next = round_up;
    end else if (used & fractional) begin
      kept_next = {1'b0, exponent, mantissa & ~round_mask};
      round_up_next = round_up;
      whole_increment_next = upper_fraction | round_up;
    end else if (used) begin
      kept_next = {1'b0, exponent, mantissa & ~integer_mask};
      round_up_next = round_up;
      whole_increment_next = round_up;
    end
  end

  always_ff @(posedge clk) begin
    kept <= kept_next;
    round_up_first <= round_up_next;
    position_first <= position;
    whole_first <= whole_next;
    whole_increment <= whole_increment_next;
    whole_double <= whole_double_next;
    cull_first <= used & outer & (zero | not_a_number);
  end

  // stage 2 round
  assign increment = {31'd0, round_up_first} << position_first;

  always_comb begin
    if (whole_double) begin
      whole_second = whole_first << 1;
    end else begin
      whole_second = whole_first + {6'd0, whole_increment};
    end
  end

  always_ff @(posedge clk) begin
    result <= kept + increment;
    whole <= whole_second;
    cull <= cull_first;
  end

endmodule
