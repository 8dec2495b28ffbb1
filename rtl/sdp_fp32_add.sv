module sdp_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        a_zero,
  input  logic        b_zero,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // unpack; a_zero and b_zero flag a zero exponent field, found where the operands are written, and
  // subnormals read as zero
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_mantissa = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mantissa = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // Order by exponent here and by mantissa after the register, so that no 31-bit compare precedes the swap.
  // The smaller operand's sticky bit is found for either order, from the bits that the alignment drops.
  logic [8:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        exponent_swap;
  logic        exponent_equal;
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;
  logic        sticky_a;
  logic        sticky_b;

  assign difference_ab = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign difference_ba = b[30:23] - a[30:23];
  assign exponent_swap = difference_ab[8];
  assign exponent_equal = a[30:23] == b[30:23];
  assign shift_ab = difference_ab[7:0] > 8'd26 ? 5'd26 : difference_ab[4:0];
  assign shift_ba = difference_ba > 8'd26 ? 5'd26 : difference_ba[4:0];
  assign sticky_a = shift_ba > 5'd2 && (a_mantissa & ~(24'hFF_FFFF << (shift_ba - 5'd2))) != 24'd0;
  assign sticky_b = shift_ab > 5'd2 && (b_mantissa & ~(24'hFF_FFFF << (shift_ab - 5'd2))) != 24'd0;

  // special results: a quiet NaN, or an infinity of the given sign
  logic special;
  logic special_nan;
  logic special_sign;

  assign special = a_nan || b_nan || a_inf || b_inf;
  assign special_nan = a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
  assign special_sign = a_inf ? a[31] : b[31];

  // stage 1 registers
  logic        s1_special;
  logic        s1_special_nan;
  logic        s1_special_sign;
  logic        s1_a_sign;
  logic        s1_b_sign;
  logic        s1_exponent_swap;
  logic        s1_exponent_equal;
  logic        s1_mantissa_swap;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_a_mantissa;
  logic [23:0] s1_b_mantissa;
  logic [4:0]  s1_shift;
  logic        s1_sticky;

  always_ff @(posedge clk) begin
    s1_special <= special;
    s1_special_nan <= special_nan;
    s1_special_sign <= special_sign;
    s1_a_sign <= a[31];
    s1_b_sign <= b[31];
    s1_exponent_swap <= exponent_swap;
    s1_exponent_equal <= exponent_equal;
    s1_mantissa_swap <= b_mantissa > a_mantissa;
    s1_exponent <= exponent_swap ? b[30:23] : a[30:23];
    s1_a_mantissa <= a_mantissa;
    s1_b_mantissa <= b_mantissa;
    s1_shift <= exponent_swap ? shift_ba : shift_ab;
    s1_sticky <= exponent_swap ? sticky_a : sticky_b;
  end

  // align the smaller operand, keeping guard, round and sticky
  logic        swap;
  logic        subtract;
  logic [23:0] larger_mantissa;
  logic [23:0] smaller_mantissa;
  logic [49:0] aligned_wide;
  logic [26:0] aligned;
  logic [26:0] larger_extended;
  logic [27:0] raw_sum;

  assign swap = s1_exponent_equal ? s1_mantissa_swap : s1_exponent_swap;
  assign subtract = s1_a_sign != s1_b_sign;
  assign larger_mantissa = swap ? s1_b_mantissa : s1_a_mantissa;
  assign smaller_mantissa = swap ? s1_a_mantissa : s1_b_mantissa;
  assign aligned_wide = {smaller_mantissa, 26'd0} >> s1_shift;
  assign aligned = {aligned_wide[49:24], s1_sticky};
  assign larger_extended = {larger_mantissa, 3'd0};
  assign raw_sum = subtract ? {1'b0, larger_extended} - {1'b0, aligned} : {1'b0, larger_extended} + {1'b0, aligned};

  // stage 2 registers
  logic        s2_special;
  logic        s2_special_nan;
  logic        s2_special_sign;
  logic        s2_sign;
  logic        s2_subtract;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_sum;

  always_ff @(posedge clk) begin
    s2_special <= s1_special;
    s2_special_nan <= s1_special_nan;
    s2_special_sign <= s1_special_sign;
    s2_sign <= swap ? s1_b_sign : s1_a_sign;
    s2_subtract <= subtract;
    s2_exponent <= s1_exponent;
    s2_sum <= raw_sum;
  end

  // leading zeros below the carry bit
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i <= 26; i++) begin
      if (s2_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // normalize
  logic [26:0] normalized;
  logic [9:0]  exponent;
  logic        carry;
  logic        exact_zero;

  assign carry = s2_sum[27];
  assign exact_zero = !normalized[26];
  assign normalized = carry ? {s2_sum[27:2], s2_sum[1] | s2_sum[0]} : s2_sum[26:0] << leading_zeros;
  assign exponent = carry ? {2'd0, s2_exponent} + 10'd1 : {2'd0, s2_exponent} - {5'd0, leading_zeros};

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  rounded_exponent;

  assign round_up = normalized[2] && (normalized[1] || normalized[0] || normalized[3]);
  assign rounded = {1'b0, normalized[25:3]} + {23'd0, round_up};
  assign rounded_exponent = rounded[23] ? exponent + 10'd1 : exponent;

  // pack, flushing results below the normal range
  logic [31:0] result;

  always_comb begin
    if (s2_special) begin
      result = s2_special_nan ? QUIET_NAN : {s2_special_sign, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      result = {s2_sign && !s2_subtract, 31'd0};
    end else if (exponent[9] || exponent == 10'd0) begin
      result = {s2_sign, 31'd0};
    end else if (rounded_exponent >= 10'd255) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
