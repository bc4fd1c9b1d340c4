// ============================================================================
// score.sv : q.k and do.v dot products with FP32 tree sums
// ============================================================================

module score
  import sbu_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_start,
  input  logic [16*LANES-1:0] q_lanes,
  input  logic [16*LANES-1:0] k_lanes,
  input  logic [16*LANES-1:0] do_lanes,
  input  logic [16*LANES-1:0] v_lanes,
  output logic                out_valid,
  output fp32_t               qk_dot,
  output fp32_t               dov_dot
);

  // Tree levels inside one cycle's lanes, then serial levels up to 64 terms
  localparam int LEVELS = $clog2(LANES);
  localparam int SERIAL = 6 - LEVELS;

  // ==========================================================================
  // Products
  // ==========================================================================

  fp32_t qk_tree  [LEVELS+1][LANES];
  fp32_t dov_tree [LEVELS+1][LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    bf16_prod u_qk (
      .clk (clk),
      .a   (q_lanes[16*lane +: 16]),
      .b   (k_lanes[16*lane +: 16]),
      .y   (qk_tree[0][lane])
    );

    bf16_prod u_dov (
      .clk (clk),
      .a   (do_lanes[16*lane +: 16]),
      .b   (v_lanes[16*lane +: 16]),
      .y   (dov_tree[0][lane])
    );
  end

  // ==========================================================================
  // Lane tree
  // ==========================================================================

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (LANES >> level); node++) begin : g_node
      fp32_add u_qk (
        .clk (clk),
        .a   (qk_tree[level-1][2*node]),
        .b   (qk_tree[level-1][2*node+1]),
        .y   (qk_tree[level][node])
      );

      fp32_add u_dov (
        .clk (clk),
        .a   (dov_tree[level-1][2*node]),
        .b   (dov_tree[level-1][2*node+1]),
        .y   (dov_tree[level][node])
      );
    end

    for (genvar node = (LANES >> level); node < LANES; node++) begin : g_unused
      assign qk_tree[level][node]  = '0;
      assign dov_tree[level][node] = '0;
    end
  end

  // Element index
  logic [3:0] index_next;
  logic [3:0] index_now;

  assign index_now = in_start ? '0 : index_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_next <= '0;
    end else if (in_valid) begin
      index_next <= index_now + 1'b1;
    end
  end

  logic       tree_valid;
  logic [3:0] tree_index;

  delay_reg #(
    .WIDTH (1),
    .DEPTH (BF_MUL_LAT + LEVELS * FP_ADD_LAT)
  ) u_tree_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (in_valid),
    .out   (tree_valid)
  );

  delay_reg #(
    .WIDTH (4),
    .DEPTH (BF_MUL_LAT + LEVELS * FP_ADD_LAT),
    .RESET (1'b0)
  ) u_tree_index (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (index_now),
    .out   (tree_index)
  );

  // ==========================================================================
  // Serial levels
  // ==========================================================================

  // The lane tree gives one sum per cycle in element order, so each serial
  // level adds its even and odd inputs and keeps the tree order exact.
  logic       qk_valid  [SERIAL+1];
  logic [3:0] qk_index  [SERIAL+1];
  fp32_t      qk_sum    [SERIAL+1];
  logic       dov_valid [SERIAL+1];
  logic [3:0] dov_index [SERIAL+1];
  fp32_t      dov_sum   [SERIAL+1];

  assign qk_valid[0]  = tree_valid;
  assign qk_index[0]  = tree_index;
  assign qk_sum[0]    = qk_tree[LEVELS][0];
  assign dov_valid[0] = tree_valid;
  assign dov_index[0] = tree_index;
  assign dov_sum[0]   = dov_tree[LEVELS][0];

  for (genvar level = 0; level < SERIAL; level++) begin : g_serial
    pair_sum u_qk (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (qk_valid[level]),
      .in_index  (qk_index[level]),
      .in_value  (qk_sum[level]),
      .out_valid (qk_valid[level+1]),
      .out_index (qk_index[level+1]),
      .out_value (qk_sum[level+1])
    );

    pair_sum u_dov (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (dov_valid[level]),
      .in_index  (dov_index[level]),
      .in_value  (dov_sum[level]),
      .out_valid (dov_valid[level+1]),
      .out_index (dov_index[level+1]),
      .out_value (dov_sum[level+1])
    );
  end

  assign out_valid = qk_valid[SERIAL];
  assign qk_dot    = qk_sum[SERIAL];
  assign dov_dot   = dov_sum[SERIAL];

endmodule
