// ============================================================================
// fp32_add.sv : FP32 adder, RNE, DAZ and FTZ
// ============================================================================

module fp32_add
  import sbu_pkg::*;
(
  input  logic  clk,
  input  fp32_t a,
  input  fp32_t b,
  output fp32_t y
);

  if (FP_ADD_LAT != 2) begin : g_latency_check
    $error("fp32_add has two stages, FP_ADD_LAT must be 2");
  end

  // Leading-zero count tree, returns {all zero, count}
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      zero1;
    logic [15:0][0:0] count1;
    logic [7:0]       zero2;
    logic [7:0][1:0]  count2;
    logic [3:0]       zero3;
    logic [3:0][2:0]  count3;
    logic [1:0]       zero4;
    logic [1:0][3:0]  count4;
    logic             zero5;
    logic [4:0]       count5;

    for (int k = 0; k < 16; k++) begin
      zero1[k]  = ~(value[2*k+1] | value[2*k]);
      count1[k] = ~value[2*k+1];
    end

    for (int k = 0; k < 8; k++) begin
      zero2[k]  = zero1[2*k+1] & zero1[2*k];
      count2[k] = zero1[2*k+1] ? {1'b1, count1[2*k]} : {1'b0, count1[2*k+1]};
    end

    for (int k = 0; k < 4; k++) begin
      zero3[k]  = zero2[2*k+1] & zero2[2*k];
      count3[k] = zero2[2*k+1] ? {1'b1, count2[2*k]} : {1'b0, count2[2*k+1]};
    end

    for (int k = 0; k < 2; k++) begin
      zero4[k]  = zero3[2*k+1] & zero3[2*k];
      count4[k] = zero3[2*k+1] ? {1'b1, count3[2*k]} : {1'b0, count3[2*k+1]};
    end

    zero5  = zero4[1] & zero4[0];
    count5 = zero4[1] ? {1'b1, count4[0]} : {1'b0, count4[1]};

    return {zero5, count5};
  endfunction

  // ==========================================================================
  // Stage 1: order, align and add
  // ==========================================================================

  // Operand fields
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [22:0] a_frac;
  logic [22:0] b_frac;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exp  = a[30:23];
  assign b_exp  = b[30:23];
  assign a_frac = a[22:0];
  assign b_frac = b[22:0];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_inf  = (a_exp == 8'hFF) && (a_frac == 23'd0);
  assign b_inf  = (b_exp == 8'hFF) && (b_frac == 23'd0);
  assign a_nan  = (a_exp == 8'hFF) && (a_frac != 23'd0);
  assign b_nan  = (b_exp == 8'hFF) && (b_frac != 23'd0);

  // Magnitude order
  // A denormal operand counts as zero here, so its fraction is dropped before
  // the compare as well as in the significand.
  logic [30:0] a_mag;
  logic [30:0] b_mag;
  logic        a_larger;

  assign a_mag    = a_zero ? 31'd0 : a[30:0];
  assign b_mag    = b_zero ? 31'd0 : b[30:0];
  assign a_larger = (a_mag >= b_mag);

  // Exponent differences, both ways
  logic [8:0] diff_ab;
  logic [8:0] diff_ba;

  assign diff_ab = {1'b0, a_exp} - {1'b0, b_exp};
  assign diff_ba = {1'b0, b_exp} - {1'b0, a_exp};

  // Alignment with guard, round and sticky
  // Each operand is shifted by the low five bits of its own exponent
  // difference, so the shifter starts on the early bits of the subtractor.
  // The late bits only choose between the shifted word, the unshifted word
  // (this operand has the larger exponent) and sticky alone (difference of
  // 32 or more).
  logic [54:0] a_shifted;
  logic [54:0] b_shifted;
  logic [27:0] a_term;
  logic [27:0] b_term;

  assign a_shifted = {~a_zero, a_mag[22:0], 31'd0} >> diff_ba[4:0];
  assign b_shifted = {~b_zero, b_mag[22:0], 31'd0} >> diff_ab[4:0];

  always_comb begin
    if (diff_ba[8]) begin
      a_term = {1'b0, ~a_zero, a_mag[22:0], 3'b000};
    end else if (diff_ba[7:5] != 3'd0) begin
      a_term = {27'd0, ~a_zero};
    end else begin
      a_term = {1'b0, a_shifted[54:29], |a_shifted[28:0]};
    end
  end

  always_comb begin
    if (diff_ab[8]) begin
      b_term = {1'b0, ~b_zero, b_mag[22:0], 3'b000};
    end else if (diff_ab[7:5] != 3'd0) begin
      b_term = {27'd0, ~b_zero};
    end else begin
      b_term = {1'b0, b_shifted[54:29], |b_shifted[28:0]};
    end
  end

  // Add, or subtract the smaller magnitude
  logic        subtract;
  logic [27:0] sum;
  logic [7:0]  big_exp;
  logic        big_sign;

  assign subtract = a_sign ^ b_sign;
  assign sum      = !subtract ? (a_term + b_term) : (a_larger ? (a_term - b_term) : (b_term - a_term));
  assign big_exp  = a_larger ? a_exp : b_exp;
  assign big_sign = a_larger ? a_sign : b_sign;

  // Special cases
  logic s1_nan;
  logic s1_inf;
  logic s1_inf_sign;

  assign s1_nan      = a_nan || b_nan || (a_inf && b_inf && subtract);
  assign s1_inf      = a_inf || b_inf;
  assign s1_inf_sign = a_inf ? a_sign : b_sign;

  // Stage 1 registers
  logic [27:0] r1_sum;
  logic [7:0]  r1_exp;
  logic        r1_sign;
  logic        r1_zero_sign;
  logic        r1_nan;
  logic        r1_inf;
  logic        r1_inf_sign;

  always_ff @(posedge clk) begin
    r1_sum       <= sum;
    r1_exp       <= big_exp;
    r1_sign      <= big_sign;
    r1_zero_sign <= a_sign & b_sign;
    r1_nan       <= s1_nan;
    r1_inf       <= s1_inf;
    r1_inf_sign  <= s1_inf_sign;
  end

  // ==========================================================================
  // Stage 2: normalize, round and pack
  // ==========================================================================

  // Leading-zero count
  logic [4:0] lead_zeros;
  logic       sum_zero;

  assign {sum_zero, lead_zeros} = leading_zeros({r1_sum, 4'b0000});

  // Normalize
  // The exponent range is taken as unbounded below, so the left shift always
  // runs to the leading one and the tiny results are flushed afterwards.
  logic [27:0] norm;
  logic [23:0] mant;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic        mant_carry;

  assign norm       = r1_sum << lead_zeros;
  assign mant       = norm[27:4];
  assign guard      = norm[3];
  assign rest       = |norm[2:0];
  assign round_up   = guard && (rest || mant[0]);
  assign mant_carry = round_up && (&mant);

  // Exponent and range, before and after a rounding carry
  logic signed [9:0] exp_norm;
  logic [7:0]        exp_field;
  logic              overflow;
  logic              tiny;

  assign exp_norm  = $signed({2'b00, r1_exp}) + 10'sd1 - $signed({5'd0, lead_zeros});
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
      result = {r1_inf_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {r1_zero_sign, 31'd0};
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
