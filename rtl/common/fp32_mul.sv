// ============================================================================
// fp32_mul.sv : FP32 multiplier, RNE, DAZ and FTZ
// ============================================================================

module fp32_mul
  import sbu_pkg::*;
(
  input  logic  clk,
  input  fp32_t a,
  input  fp32_t b,
  output fp32_t y
);

  // ==========================================================================
  // Stages 1 and 2: product and rounding
  // ==========================================================================

  fp32_mul_parts_t product;

  fp32_mul_core u_core (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  // ==========================================================================
  // Stage 3: select and pack
  // ==========================================================================

  // A carry into bit 47 from rounding means the exponent steps up as well.
  logic [22:0] frac_final;
  logic [7:0]  exp_field;
  logic        overflow;
  logic        tiny;

  assign frac_final = product.lead ? product.frac_high : product.frac_low;
  assign exp_field  = product.exp[7:0] + {7'd0, product.step};
  assign overflow   = product.step ? (product.exp >= 10'sd254) : (product.exp >= 10'sd255);
  assign tiny       = product.step ? (product.exp <= -10'sd1) : (product.exp <= 10'sd0);

  // Result select
  fp32_t result;

  always_comb begin
    if (product.nan) begin
      result = FP32_NAN;
    end else if (product.inf) begin
      result = {product.sign, 8'hFF, 23'd0};
    end else if (product.zero) begin
      result = {product.sign, 31'd0};
    end else if (overflow) begin
      result = {product.sign, 8'hFF, 23'd0};
    end else if (tiny) begin
      result = {product.sign, 31'd0};
    end else begin
      result = {product.sign, exp_field, frac_final};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
