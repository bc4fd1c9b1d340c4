// ============================================================================
// fp32_bf16_mul.sv : FP32 by BF16 multiplier, RNE, DAZ and FTZ
// ============================================================================

module fp32_bf16_mul
  import sbu_pkg::*;
(
  input  logic  clk,
  input  fp32_t a,
  input  bf16_t b,
  output fp32_t y
);

  if (FPB_MUL_LAT != 2) begin : g_latency_check
    $error("fp32_bf16_mul has two stages, FPB_MUL_LAT must be 2");
  end

  // ==========================================================================
  // Stage 1: significand product
  // ==========================================================================

  // Operand fields
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [22:0] a_frac;
  logic [6:0]  b_frac;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;

  assign a_exp  = a[30:23];
  assign b_exp  = b[14:7];
  assign a_frac = a[22:0];
  assign b_frac = b[6:0];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_inf  = (a_exp == 8'hFF) && (a_frac == 23'd0);
  assign b_inf  = (b_exp == 8'hFF) && (b_frac == 7'd0);
  assign a_nan  = (a_exp == 8'hFF) && (a_frac != 23'd0);
  assign b_nan  = (b_exp == 8'hFF) && (b_frac != 7'd0);

  // Product and exponent sum
  logic [31:0]       product;
  logic signed [9:0] exp_sum;

  assign product = {1'b1, a_frac} * {1'b1, b_frac};
  assign exp_sum = $signed({2'b00, a_exp}) + $signed({2'b00, b_exp}) - 10'sd127;

  // Stage 1 registers
  logic [31:0]       r1_product;
  logic signed [9:0] r1_exp;
  logic              r1_sign;
  logic              r1_zero;
  logic              r1_nan;
  logic              r1_inf;

  always_ff @(posedge clk) begin
    r1_product <= product;
    r1_exp     <= exp_sum;
    r1_sign    <= a[31] ^ b[15];
    r1_zero    <= a_zero || b_zero;
    r1_nan     <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
    r1_inf     <= a_inf || b_inf;
  end

  // ==========================================================================
  // Stage 2: normalize, round and pack
  // ==========================================================================

  // One-bit normalize
  logic [23:0] mant;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic        mant_carry;

  assign mant       = r1_product[31] ? r1_product[31:8] : r1_product[30:7];
  assign guard      = r1_product[31] ? r1_product[7] : r1_product[6];
  assign rest       = (|r1_product[5:0]) || (r1_product[31] && r1_product[6]);
  assign round_up   = guard && (rest || mant[0]);
  assign mant_carry = round_up && (&mant);

  // Exponent and range, before and after a rounding carry
  logic signed [9:0] exp_norm;
  logic [7:0]        exp_field;
  logic              overflow;
  logic              tiny;

  assign exp_norm  = r1_exp + $signed({9'd0, r1_product[31]});
  assign exp_field = exp_norm[7:0] + {7'd0, mant_carry};
  assign overflow  = mant_carry ? (exp_norm >= 10'sd254) : (exp_norm >= 10'sd255);
  assign tiny      = mant_carry ? (exp_norm <= -10'sd1) : (exp_norm <= 10'sd0);

  // Rounded fraction
  logic [22:0] frac_final;

  assign frac_final = mant[22:0] + {22'd0, round_up};

  // Result select
  fp32_t result;

  always_comb begin
    if (r1_nan) begin
      result = FP32_NAN;
    end else if (r1_inf) begin
      result = {r1_sign, 8'hFF, 23'd0};
    end else if (r1_zero) begin
      result = {r1_sign, 31'd0};
    end else if (overflow) begin
      result = {r1_sign, 8'hFF, 23'd0};
    end else if (tiny) begin
      result = {r1_sign, 31'd0};
    end else begin
      result = {r1_sign, exp_field, frac_final};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
