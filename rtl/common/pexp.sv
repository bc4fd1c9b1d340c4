// ============================================================================
// pexp.sv : exp(x) by 2^y with table interpolation
// ============================================================================

module pexp
  import sbu_pkg::*;
  import sbu_exp_table_pkg::*;
(
  input  logic  clk,
  input  fp32_t x,
  output fp32_t y
);

  if (EXP_LAT != FP_MUL_LAT + 2) begin : g_latency_check
    $error("pexp adds two stages to fp32_mul, EXP_LAT must be FP_MUL_LAT + 2");
  end

  // ==========================================================================
  // Multiplier stages: scale to base 2
  // ==========================================================================

  fp32_mul_parts_t scaled;

  fp32_mul_core u_scale (
    .clk     (clk),
    .a       (x),
    .b       (FP32_LOG2E),
    .product (scaled)
  );

  // ==========================================================================
  // Next stage: pack the product and convert to fixed point
  // ==========================================================================

  // The product is taken before the pack stage of fp32_mul, which this stage
  // absorbs to save a cycle. The flush and overflow rules of fp32_mul follow
  // from the rounded exponent below.
  logic signed [9:0] scaled_exp;
  logic [22:0]       scaled_frac;
  logic              scaled_zero;

  assign scaled_exp  = scaled.exp + $signed({9'd0, scaled.step});
  assign scaled_frac = scaled.lead ? scaled.frac_high : scaled.frac_low;
  assign scaled_zero = scaled.zero || (scaled_exp <= 10'sd0);

  // Range checks
  // 2^y overflows from y = 128 (exponent 134) and flushes below y = -126,
  // which is exponent 133 with fraction 0x7C0000. An infinite product is
  // beyond both ends.
  logic beyond;
  logic to_inf;
  logic to_zero;

  assign beyond  = !scaled_zero && (scaled.inf || (scaled_exp >= 10'sd134));
  assign to_inf  = !scaled.sign && beyond;
  assign to_zero = scaled.sign && (beyond || (!scaled_zero && (scaled_exp == 10'sd133) && (scaled_frac > 23'h7C0000)));

  // Align to 2^-16 with guard and sticky
  logic [7:0]  shift_full;
  logic [4:0]  shift;
  logic [55:0] shifted;
  logic [23:0] fixed_int;
  logic        guard;
  logic        rest;
  logic        round_up;

  assign shift_full = 8'd134 - scaled_exp[7:0];
  assign shift      = (shift_full > 8'd31) ? 5'd31 : shift_full[4:0];
  assign shifted    = {!scaled_zero, scaled_frac, 32'd0} >> shift;
  assign fixed_int  = shifted[55:32];
  assign guard      = shifted[31];
  assign rest       = |shifted[30:0];
  assign round_up   = guard && (rest || fixed_int[0]);

  // Rounded and signed in one adder, since -(v + u) = ~v + (1 - u)
  logic [24:0] fixed;

  assign fixed = ({1'b0, fixed_int} ^ {25{scaled.sign}}) + {24'd0, round_up ^ scaled.sign};

  // Fixed-point registers
  logic signed [8:0] fixed_int_q;
  logic [15:0]       fixed_frac_q;
  logic              fixed_nan_q;
  logic              fixed_inf_q;
  logic              fixed_zero_q;

  always_ff @(posedge clk) begin
    fixed_int_q  <= fixed[24:16];
    fixed_frac_q <= fixed[15:0];
    fixed_nan_q  <= scaled.nan;
    fixed_inf_q  <= to_inf;
    fixed_zero_q <= to_zero;
  end

  // ==========================================================================
  // Next stage: table step
  // ==========================================================================

  // The step product is kept as two partial products, one for each half of
  // the offset, because the table read and a whole product do not fit one
  // stage at SS. The low five bits of the lower part cannot carry into the
  // kept bits, and the top bit of the base is always 1, so neither is
  // registered.
  logic [5:0]                index;
  logic [9:0]                offset;
  logic                      unused_base_lead;
  logic [22:0]               base;
  logic [EXP_STEP_WIDTH-1:0] step;
  logic [EXP_STEP_WIDTH-1:0] part_low;
  logic [4:0]                unused_part_tail;
  logic [EXP_STEP_WIDTH+4:0] part_high;

  assign index     = fixed_frac_q[15:10];
  assign offset    = fixed_frac_q[9:0];
  assign step      = exp_step(index);
  assign part_high = step * offset[9:5];

  assign {unused_base_lead, base} = exp_base(index);
  assign {part_low, unused_part_tail} = step * offset[4:0];

  // Table step registers
  logic [22:0]               step_base_q;
  logic [EXP_STEP_WIDTH-1:0] step_low_q;
  logic [EXP_STEP_WIDTH+4:0] step_high_q;
  logic signed [8:0]         step_int_q;
  logic                      step_nan_q;
  logic                      step_inf_q;
  logic                      step_zero_q;

  always_ff @(posedge clk) begin
    step_base_q <= base;
    step_low_q  <= part_low;
    step_high_q <= part_high;
    step_int_q  <= fixed_int_q;
    step_nan_q  <= fixed_nan_q;
    step_inf_q  <= fixed_inf_q;
    step_zero_q <= fixed_zero_q;
  end

  // ==========================================================================
  // Last stage: interpolate and pack
  // ==========================================================================

  // The interpolation truncates the step product to whole units of the table,
  // and the sum stays below 2^34, so its top bit is the hidden one.
  logic        unused_lead;
  logic [22:0] fraction;
  logic [9:0]  unused_low;

  assign {unused_lead, fraction, unused_low} = {1'b1, step_base_q, 10'd0} + (34'(step_high_q) << 5) + (34'(step_low_q) << 5);

  // Biased exponent
  logic signed [9:0] exp_biased;

  assign exp_biased = $signed({step_int_q[8], step_int_q}) + 10'sd127;

  // Result select, without the sign bit, which is always 0
  logic [30:0] result;

  always_comb begin
    if (step_nan_q) begin
      result = FP32_NAN[30:0];
    end else if (step_inf_q) begin
      result = FP32_POS_INF[30:0];
    end else if (step_zero_q) begin
      result = FP32_ZERO[30:0];
    end else if (exp_biased >= 10'sd255) begin
      result = FP32_POS_INF[30:0];
    end else if (exp_biased <= 10'sd0) begin
      result = FP32_ZERO[30:0];
    end else begin
      result = {exp_biased[7:0], fraction};
    end
  end

  logic [30:0] result_q;

  always_ff @(posedge clk) begin
    result_q <= result;
  end

  assign y = {1'b0, result_q};

endmodule
