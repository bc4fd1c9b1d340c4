// ============================================================================
// bf16_prod.sv : exact BF16 product as FP32
// ============================================================================

module bf16_prod
  import sbu_pkg::*;
(
  input  logic  clk,
  input  bf16_t a,
  input  bf16_t b,
  output fp32_t y
);

  if (BF_MUL_LAT != 1) begin : g_latency_check
    $error("bf16_prod has one stage, BF_MUL_LAT must be 1");
  end

  // Operand fields
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [6:0] a_frac;
  logic [6:0] b_frac;
  logic       sign;
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;

  assign a_exp  = a[14:7];
  assign b_exp  = b[14:7];
  assign a_frac = a[6:0];
  assign b_frac = b[6:0];
  assign sign   = a[15] ^ b[15];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_inf  = (a_exp == 8'hFF) && (a_frac == 7'd0);
  assign b_inf  = (b_exp == 8'hFF) && (b_frac == 7'd0);
  assign a_nan  = (a_exp == 8'hFF) && (a_frac != 7'd0);
  assign b_nan  = (b_exp == 8'hFF) && (b_frac != 7'd0);

  // Product and exponent
  // The 16-bit product fits the FP32 significand, so there is nothing to
  // round and the low eight fraction bits of the result are always zero.
  logic [15:0]       product;
  logic signed [9:0] exp_sum;
  logic signed [9:0] exp_final;
  logic [14:0]       frac_final;

  assign product    = {1'b1, a_frac} * {1'b1, b_frac};
  assign exp_sum    = $signed({2'b00, a_exp}) + $signed({2'b00, b_exp}) - 10'sd127;
  assign exp_final  = exp_sum + $signed({9'd0, product[15]});
  assign frac_final = product[15] ? product[14:0] : {product[13:0], 1'b0};

  // Result select, upper 24 bits
  logic [23:0] result;

  always_comb begin
    if (a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero)) begin
      result = FP32_NAN[31:8];
    end else if (a_inf || b_inf) begin
      result = {sign, 8'hFF, 15'd0};
    end else if (a_zero || b_zero) begin
      result = {sign, 23'd0};
    end else if (exp_final >= 10'sd255) begin
      result = {sign, 8'hFF, 15'd0};
    end else if (exp_final <= 10'sd0) begin
      result = {sign, 23'd0};
    end else begin
      result = {sign, exp_final[7:0], frac_final};
    end
  end

  logic [23:0] result_q;

  always_ff @(posedge clk) begin
    result_q <= result;
  end

  assign y = {result_q, 8'd0};

endmodule
