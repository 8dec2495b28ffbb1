package sdp_tb_arith;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic int leading_one(input logic [63:0] word);
    int position;
    position = -1;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (word[bit_index]) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  // exact product of two bf16 values, flushed below 2^-126
  function automatic logic [31:0] bf16_product(input logic [15:0] a, input logic [15:0] b);
    logic        sign;
    logic        a_nan;
    logic        b_nan;
    logic        a_infinite;
    logic        b_infinite;
    logic        a_zero;
    logic        b_zero;
    logic [63:0] a_significand;
    logic [63:0] b_significand;
    int          a_scale;
    int          b_scale;
    logic [63:0] product;
    int          top;
    int          exponent;
    logic [63:0] aligned;

    sign = a[15] ^ b[15];
    a_nan = a[14:7] == 8'hFF && a[6:0] != 7'd0;
    b_nan = b[14:7] == 8'hFF && b[6:0] != 7'd0;
    a_infinite = a[14:7] == 8'hFF && a[6:0] == 7'd0;
    b_infinite = b[14:7] == 8'hFF && b[6:0] == 7'd0;
    a_zero = a[14:0] == 15'd0;
    b_zero = b[14:0] == 15'd0;

    if (a_nan || b_nan) begin
      return QUIET_NAN;
    end
    if ((a_infinite && b_zero) || (b_infinite && a_zero)) begin
      return QUIET_NAN;
    end
    if (a_infinite || b_infinite) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (a_zero || b_zero) begin
      return {sign, 31'd0};
    end

    // value = significand * 2^scale, subnormals taken at their value
    if (a[14:7] == 8'd0) begin
      a_significand = {57'd0, a[6:0]};
      a_scale = -133;
    end else begin
      a_significand = {56'd0, 1'b1, a[6:0]};
      a_scale = int'(a[14:7]) - 134;
    end
    if (b[14:7] == 8'd0) begin
      b_significand = {57'd0, b[6:0]};
      b_scale = -133;
    end else begin
      b_significand = {56'd0, 1'b1, b[6:0]};
      b_scale = int'(b[14:7]) - 134;
    end

    product = a_significand * b_significand;
    top = leading_one(product);
    exponent = top + a_scale + b_scale;
    if (exponent >= 128) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent < -126) begin
      return {sign, 31'd0};
    end
    aligned = product << (23 - top);
    return {sign, 8'(exponent + 127), aligned[22:0]};
  endfunction

  // fp32 sum, round to nearest even, subnormal inputs and results flushed
  function automatic logic [31:0] fp32_sum(input logic [31:0] a, input logic [31:0] b);
    logic        a_nan;
    logic        b_nan;
    logic        a_infinite;
    logic        b_infinite;
    logic        a_zero;
    logic        b_zero;
    logic [31:0] larger;
    logic [31:0] smaller;
    int          difference;
    logic [63:0] larger_significand;
    logic [63:0] smaller_significand;
    logic [63:0] exact;
    int          top;
    int          shift;
    int          exponent;
    logic [63:0] kept;
    logic [63:0] remainder;
    logic [63:0] half;

    a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
    a_infinite = a[30:23] == 8'hFF && a[22:0] == 23'd0;
    b_infinite = b[30:23] == 8'hFF && b[22:0] == 23'd0;
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;

    if (a_nan || b_nan) begin
      return QUIET_NAN;
    end
    if (a_infinite && b_infinite && a[31] != b[31]) begin
      return QUIET_NAN;
    end
    if (a_infinite) begin
      return {a[31], 8'hFF, 23'd0};
    end
    if (b_infinite) begin
      return {b[31], 8'hFF, 23'd0};
    end
    if (a_zero && b_zero) begin
      return {a[31] & b[31], 31'd0};
    end
    if (a_zero) begin
      return b;
    end
    if (b_zero) begin
      return a;
    end

    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end

    // an operand more than 25 binades down is below a quarter ulp
    difference = int'(larger[30:23]) - int'(smaller[30:23]);
    if (difference > 25) begin
      return larger;
    end

    larger_significand = {40'd0, 1'b1, larger[22:0]} << difference;
    smaller_significand = {40'd0, 1'b1, smaller[22:0]};
    if (larger[31] == smaller[31]) begin
      exact = larger_significand + smaller_significand;
    end else begin
      exact = larger_significand - smaller_significand;
    end
    if (exact == 64'd0) begin
      return 32'd0;
    end

    // exact value is exact * 2^(smaller exponent - 150)
    top = leading_one(exact);
    if (top > 23) begin
      shift = top - 23;
      kept = exact >> shift;
      remainder = exact & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && kept[0])) begin
        kept = kept + 64'd1;
      end
      if (kept == (64'd1 << 24)) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
      exponent = int'(smaller[30:23]) + shift;
    end else begin
      kept = exact << (23 - top);
      exponent = int'(smaller[30:23]) - (23 - top);
    end

    if (exponent >= 255) begin
      return {larger[31], 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {larger[31], 31'd0};
    end
    return {larger[31], 8'(exponent), kept[22:0]};
  endfunction

endpackage
