module sdp_bf16_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // each stage's registers take the clock only in the cycles that they load a match's operands, product or
  // result, in order: the operand registers, the exact product and the packed result
  input  logic        operand_load,
  input  logic        stage_load,
  input  logic        product_load,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // classify
  logic a_exponent_zero;
  logic b_exponent_zero;
  logic a_exponent_ones;
  logic b_exponent_ones;
  logic a_zero;
  logic b_zero;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_exponent_zero = a[14:7] == 8'd0;
  assign b_exponent_zero = b[14:7] == 8'd0;
  assign a_exponent_ones = a[14:7] == 8'hFF;
  assign b_exponent_ones = b[14:7] == 8'hFF;
  assign a_zero = a_exponent_zero && a[6:0] == 7'd0;
  assign b_zero = b_exponent_zero && b[6:0] == 7'd0;
  assign a_nan = a_exponent_ones && a[6:0] != 7'd0;
  assign b_nan = b_exponent_ones && b[6:0] != 7'd0;
  assign a_inf = a_exponent_ones && a[6:0] == 7'd0;
  assign b_inf = b_exponent_ones && b[6:0] == 7'd0;

  // normalize subnormal operands
  logic [2:0] a_leading_zeros;
  logic [2:0] b_leading_zeros;
  logic [7:0] a_significand;
  logic [7:0] b_significand;
  logic [9:0] a_exponent;
  logic [9:0] b_exponent;

  always_comb begin
    a_leading_zeros = 3'd6;
    b_leading_zeros = 3'd6;
    for (int i = 0; i <= 6; i++) begin
      if (a[i]) begin
        a_leading_zeros = 3'(6 - i);
      end
      if (b[i]) begin
        b_leading_zeros = 3'(6 - i);
      end
    end
  end

  assign a_significand = a_exponent_zero ? {a[6:0], 1'b0} << a_leading_zeros : {1'b1, a[6:0]};
  assign b_significand = b_exponent_zero ? {b[6:0], 1'b0} << b_leading_zeros : {1'b1, b[6:0]};
  assign a_exponent = a_exponent_zero ? -{7'd0, a_leading_zeros} : {2'd0, a[14:7]};
  assign b_exponent = b_exponent_zero ? -{7'd0, b_leading_zeros} : {2'd0, b[14:7]};

  logic operand_clk;
  logic stage_clk;
  logic product_clk;

  sdp_clock_gate u_operand_gate (
    .clk(clk),
    .enable(rst || operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  sdp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(rst || stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  sdp_clock_gate u_product_gate (
    .clk(clk),
    .enable(rst || product_load),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // operand registers, taking the SRAM's read data and the query element already normalized
  logic       operand_sign;
  logic       operand_special;
  logic       operand_nan;
  logic       operand_inf;
  logic [7:0] operand_a;
  logic [7:0] operand_b;
  logic [9:0] operand_exponent;

  always_ff @(posedge operand_clk) begin
    operand_sign <= a[15] ^ b[15];
    operand_special <= a_nan || b_nan || a_inf || b_inf || a_zero || b_zero;
    operand_nan <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
    operand_inf <= a_inf || b_inf;
    operand_a <= a_significand;
    operand_b <= b_significand;
    operand_exponent <= a_exponent + b_exponent - 10'd127;
  end

  // exact product
  logic        stage_sign;
  logic        stage_special;
  logic        stage_nan;
  logic        stage_inf;
  logic [15:0] stage_significand;
  logic [9:0]  stage_exponent;

  always_ff @(posedge stage_clk) begin
    stage_sign <= operand_sign;
    stage_special <= operand_special;
    stage_nan <= operand_nan;
    stage_inf <= operand_inf;
    stage_significand <= operand_a * operand_b;
    stage_exponent <= operand_exponent;
  end

  // normalize by at most one place
  logic [9:0]  exponent;
  logic [22:0] fraction;

  assign exponent = stage_exponent + {9'd0, stage_significand[15]};
  assign fraction = stage_significand[15] ? {stage_significand[14:0], 8'd0} : {stage_significand[13:0], 9'd0};

  // pack, flushing below the normal range
  logic [31:0] result;

  always_comb begin
    if (stage_special) begin
      if (stage_nan) begin
        result = QUIET_NAN;
      end else if (stage_inf) begin
        result = {stage_sign, 8'hFF, 23'd0};
      end else begin
        result = {stage_sign, 31'd0};
      end
    end else if (exponent[9] || exponent == 10'd0) begin
      result = {stage_sign, 31'd0};
    end else if (exponent >= 10'd255) begin
      result = {stage_sign, 8'hFF, 23'd0};
    end else begin
      result = {stage_sign, exponent[7:0], fraction};
    end
  end

  always_ff @(posedge product_clk) begin
    product <= result;
  end

endmodule
