module sdp_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // unpack, subnormals read as zero
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  // order by magnitude
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic        larger_sign;
  logic        smaller_sign;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  difference;
  logic [4:0]  shift;

  assign swap = b_magnitude > a_magnitude;
  assign larger = swap ? b_magnitude : a_magnitude;
  assign smaller = swap ? a_magnitude : b_magnitude;
  assign larger_sign = swap ? b[31] : a[31];
  assign smaller_sign = swap ? a[31] : b[31];
  assign difference_ab = a_magnitude[30:23] - b_magnitude[30:23];
  assign difference_ba = b_magnitude[30:23] - a_magnitude[30:23];
  assign difference = swap ? difference_ba : difference_ab;
  assign shift = difference > 8'd26 ? 5'd26 : difference[4:0];

  // special results
  logic        special;
  logic [31:0] special_value;

  assign special = a_nan || b_nan || a_inf || b_inf;
  always_comb begin
    if (a_nan || b_nan || (a_inf && b_inf && a[31] != b[31])) begin
      special_value = QUIET_NAN;
    end else if (a_inf) begin
      special_value = {a[31], 8'hFF, 23'd0};
    end else begin
      special_value = {b[31], 8'hFF, 23'd0};
    end
  end

  // stage 1 registers
  logic        s1_special;
  logic [31:0] s1_special_value;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_larger_mantissa;
  logic [23:0] s1_smaller_mantissa;
  logic [4:0]  s1_shift;

  always_ff @(posedge clk) begin
    s1_special <= special;
    s1_special_value <= special_value;
    s1_sign <= larger_sign;
    s1_subtract <= larger_sign != smaller_sign;
    s1_exponent <= larger[30:23];
    s1_larger_mantissa <= {larger[30:23] != 8'd0, larger[22:0]};
    s1_smaller_mantissa <= {smaller[30:23] != 8'd0, smaller[22:0]};
    s1_shift <= shift;
  end

  // align the smaller operand, keeping guard, round and sticky
  logic [49:0] aligned_wide;
  logic [26:0] aligned;
  logic [26:0] larger_extended;
  logic [27:0] raw_sum;

  assign aligned_wide = {s1_smaller_mantissa, 26'd0} >> s1_shift;
  assign aligned = {aligned_wide[49:24], aligned_wide[23:0] != 24'd0};
  assign larger_extended = {s1_larger_mantissa, 3'd0};
  assign raw_sum = s1_subtract ? {1'b0, larger_extended} - {1'b0, aligned} : {1'b0, larger_extended} + {1'b0, aligned};

  // leading zeros below the carry bit
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i <= 26; i++) begin
      if (raw_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // stage 2 registers
  logic        s2_special;
  logic [31:0] s2_special_value;
  logic        s2_sign;
  logic        s2_subtract;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_sum;
  logic [4:0]  s2_leading_zeros;

  always_ff @(posedge clk) begin
    s2_special <= s1_special;
    s2_special_value <= s1_special_value;
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_exponent <= s1_exponent;
    s2_sum <= raw_sum;
    s2_leading_zeros <= leading_zeros;
  end

  // normalize
  logic [26:0] normalized;
  logic [9:0]  exponent;
  logic        carry;
  logic        exact_zero;

  assign carry = s2_sum[27];
  assign exact_zero = !normalized[26];
  assign normalized = carry ? {s2_sum[27:2], s2_sum[1] | s2_sum[0]} : s2_sum[26:0] << s2_leading_zeros;
  assign exponent = carry ? {2'd0, s2_exponent} + 10'd1 : {2'd0, s2_exponent} - {5'd0, s2_leading_zeros};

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
      result = s2_special_value;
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
