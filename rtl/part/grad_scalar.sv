// ============================================================================
// grad_scalar.sv : score, probability and score gradient per slot
// ============================================================================

module grad_scalar
  import sbu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic  clk,
  input  logic  rst_n,
  input  logic  check_en,

  // Row values, queued at the slot start
  input  logic  push,
  input  fp32_t lse,
  input  fp32_t dd,
  input  fp32_t scale,

  // Dot products
  input  logic  dot_valid,
  input  fp32_t qk_dot,
  input  fp32_t dov_dot,

  output logic  ds_valid,
  output fp32_t ds
);

  // ==========================================================================
  // Row values
  // ==========================================================================

  fp32_t row_lse;
  fp32_t row_dd;

  slot_fifo #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_rows (
    .clk       (clk),
    .rst_n     (rst_n),
    .check_en  (check_en),
    .push      (push),
    .push_data ({dd, lse}),
    .pop       (dot_valid),
    .pop_data  ({row_dd, row_lse})
  );

  // ==========================================================================
  // s = scale * q.k, x = s - lse, p = pexp(x)
  // ==========================================================================

  fp32_t s;
  fp32_t lse_late;
  fp32_t x;
  fp32_t p;

  fp32_mul u_scale_dot (
    .clk (clk),
    .a   (scale),
    .b   (qk_dot),
    .y   (s)
  );

  delay_reg #(
    .WIDTH (32),
    .DEPTH (FP_MUL_LAT),
    .RESET (1'b0)
  ) u_lse_delay (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (row_lse),
    .out   (lse_late)
  );

  fp32_add u_shift (
    .clk (clk),
    .a   (s),
    .b   ({~lse_late[31], lse_late[30:0]}),
    .y   (x)
  );

  pexp u_exp (
    .clk (clk),
    .x   (x),
    .y   (p)
  );

  // ==========================================================================
  // u = do.v - D, w = p * u, ds = w * scale
  // ==========================================================================

  fp32_t u;
  fp32_t u_late;
  fp32_t w;

  fp32_add u_dp_minus_d (
    .clk (clk),
    .a   (dov_dot),
    .b   ({~row_dd[31], row_dd[30:0]}),
    .y   (u)
  );

  // u delay
  // Each stage is the register of its own generate block, so that the RTL
  // and the netlist give every bit the same name. With delay_reg's unpacked
  // array the sign-off comparison with the RTL read the stages flattened in
  // reverse order, had to pair them by behaviour, and failed on bit 30,
  // which is nearly always 1 after reset.
  localparam int U_DEPTH = FP_MUL_LAT + EXP_LAT;

  fp32_t u_stage [U_DEPTH+1];

  assign u_stage[0] = u;
  assign u_late     = u_stage[U_DEPTH];

  for (genvar k = 0; k < U_DEPTH; k++) begin : g_u_delay
    fp32_t held;

    always_ff @(posedge clk) begin
      held <= u_stage[k];
    end

    assign u_stage[k+1] = held;
  end

  fp32_mul u_weight (
    .clk (clk),
    .a   (p),
    .b   (u_late),
    .y   (w)
  );

  fp32_mul u_scale_grad (
    .clk (clk),
    .a   (w),
    .b   (scale),
    .y   (ds)
  );

  delay_reg #(
    .WIDTH (1),
    .DEPTH (3 * FP_MUL_LAT + FP_ADD_LAT + EXP_LAT)
  ) u_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (dot_valid),
    .out   (ds_valid)
  );

endmodule
