// ============================================================================
// fp32_mul_core.sv : FP32 product rounded to two candidates
// ============================================================================

module fp32_mul_core
  import sbu_pkg::*;
(
  input  logic            clk,
  input  fp32_t           a,
  input  fp32_t           b,
  output fp32_mul_parts_t product
);

  if (FP_MUL_LAT != 3) begin : g_latency_check
    $error("fp32_mul_core has two stages and fp32_mul adds one, FP_MUL_LAT must be 3");
  end

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================

  // Operand fields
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

  // Partial products and exponent sum
  // The product is split into three 24 by 8 parts, because a whole 24 by 24
  // product does not fit one stage at SS.
  logic [23:0]       a_sig;
  logic [23:0]       b_sig;
  logic [31:0]       part_low;
  logic [31:0]       part_mid;
  logic [31:0]       part_high;
  logic signed [9:0] exp_sum;

  assign a_sig     = {1'b1, a_frac};
  assign b_sig     = {1'b1, b_frac};
  assign part_low  = a_sig * b_sig[7:0];
  assign part_mid  = a_sig * b_sig[15:8];
  assign part_high = a_sig * b_sig[23:16];
  assign exp_sum   = $signed({2'b00, a_exp}) + $signed({2'b00, b_exp}) - 10'sd127;

  // Stage 1 registers
  logic [31:0]       r1_low;
  logic [31:0]       r1_mid;
  logic [31:0]       r1_high;
  logic signed [9:0] r1_exp;
  logic              r1_sign;
  logic              r1_zero;
  logic              r1_nan;
  logic              r1_inf;

  always_ff @(posedge clk) begin
    r1_low  <= part_low;
    r1_mid  <= part_mid;
    r1_high <= part_high;
    r1_exp  <= exp_sum;
    r1_sign <= a[31] ^ b[31];
    r1_zero <= a_zero || b_zero;
    r1_nan  <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
    r1_inf  <= a_inf || b_inf;
  end

  // ==========================================================================
  // Stage 2: sum and round by injection
  // ==========================================================================

  // Half an ulp is added for both places of the leading one, so the rounded
  // significands come out of the adders and only a select follows. An exact
  // tie then clears the last bit, which gives ties to even.
  logic        sum_lead;
  logic [22:0] unused_sum_middle;
  logic [23:0] sum_tail;
  logic        low_step;
  logic        unused_low_lead;
  logic [22:0] low_frac;
  logic [22:0] unused_low_tail;
  logic        unused_high_lead;
  logic [22:0] high_frac;
  logic [23:0] unused_high_tail;

  assign {sum_lead, unused_sum_middle, sum_tail} = {r1_high, 16'd0} + {8'd0, r1_mid, 8'd0} + {16'd0, r1_low};

  assign {low_step, unused_low_lead, low_frac, unused_low_tail} = {r1_high, 16'd0} + {8'd0, r1_mid, 8'd0} + {16'd0, r1_low} + 48'h00_0000_40_0000;

  assign {unused_high_lead, high_frac, unused_high_tail} = {r1_high, 16'd0} + {8'd0, r1_mid, 8'd0} + {16'd0, r1_low} + 48'h00_0000_80_0000;

  // Stage 2 registers
  always_ff @(posedge clk) begin
    product.lead      <= sum_lead;
    product.step      <= low_step;
    product.frac_low  <= {low_frac[22:1], low_frac[0] & (sum_tail[22:0] != 23'h40_0000)};
    product.frac_high <= {high_frac[22:1], high_frac[0] & (sum_tail != 24'h80_0000)};
    product.exp       <= r1_exp;
    product.sign      <= r1_sign;
    product.zero      <= r1_zero;
    product.nan       <= r1_nan;
    product.inf       <= r1_inf;
  end

endmodule
