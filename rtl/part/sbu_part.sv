// ============================================================================
// sbu_part.sv : partition top, one key stripe
// ============================================================================

module sbu_part
  import sbu_pkg::*;
#(
  parameter int LANES = sbu_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_slot,
  input  logic         bc_first,
  input  logic         bc_last,
  input  logic [2:0]   bc_row,
  input  logic [31:0]  bc_lse,
  input  logic [31:0]  bc_dd,
  input  logic [31:0]  bc_scale,
  input  logic [255:0] bc_data,
  input  logic         bc_kv_sel,
  input  logic [6:0]   bc_kv_addr,
  input  logic [4:0]   bc_rd_key,
  input  logic [2:0]   bc_rd_word,
  input  logic         bc_tile,
  input  logic         cd_valid,
  input  logic [4:0]   cd_key,
  input  logic         cd_any,
  input  logic         cd_kv_we,
  input  logic         cd_rd,
  input  logic         bist_en,
  input  logic         bist_start,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic         pq_valid,
  output logic         pq_kind,
  output logic [255:0] pq_data,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [3:0]   bist_fail_macro,
  output logic [7:0]   bist_fail_addr,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Pipeline timing
  // ==========================================================================

  // Cycles are counted from the input flops (one cycle after the pin).
  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int RMW_LAT     = (LANES == 8) ? 6 : 7;

  // Address flop, macro and read flop of the tile memories
  localparam int KV_LAT = 3;

  // Last lane product through 6 tree levels, then the scalar chain
  localparam int DOT_LAT = KV_LAT + SLOT_CYCLES - 1 + BF_MUL_LAT + 6 * FP_ADD_LAT;
  localparam int DS_LAT  = DOT_LAT + 3 * FP_MUL_LAT + FP_ADD_LAT + EXP_LAT;

  // Phase 2 reads word 0 when ds times lane 0 leaves its multiplier
  localparam int PHASE2   = DS_LAT + FPB_MUL_LAT - 1;
  localparam int Q_STAGES = DS_LAT + 1;
  localparam int K_STAGES = DS_LAT + 1 - KV_LAT;

  localparam int ROW_DEPTH  = DOT_LAT / SLOT_CYCLES + 2;
  localparam int SLOT_DEPTH = (PHASE2 - 1) / SLOT_CYCLES + 2;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("sbu_part: LANES must be 8 or 4");
  end

  // ==========================================================================
  // Input registers and delay lines
  // ==========================================================================

  logic                reset_n;
  logic                slot;
  logic                slot_valid;
  logic                slot_first;
  logic                slot_last;
  logic                slot_any;
  logic [2:0]          slot_row;
  logic [4:0]          slot_key;
  fp32_t               slot_lse;
  fp32_t               slot_dd;
  fp32_t               scale;
  logic                tile;
  logic                rd;
  logic [4:0]          rd_key;
  logic [2:0]          rd_word;
  logic                bist_en_q;
  logic                bist_start_q;
  logic                kv_we;
  logic                kv_sel;
  logic [6:0]          kv_addr;
  logic [255:0]        kv_data;
  logic                score_valid;
  logic [16*LANES-1:0] score_q;
  logic [16*LANES-1:0] score_do;
  logic                phase2_q_valid;
  logic [16*LANES-1:0] phase2_q;
  logic                phase2_k_valid;
  logic [16*LANES-1:0] phase2_k;
  logic                lanes_valid;
  logic                lanes_start;
  logic [16*LANES-1:0] k_lanes;
  logic [16*LANES-1:0] v_lanes;

  bc_in #(
    .LANES        (LANES),
    .SCORE_STAGES (KV_LAT),
    .Q_STAGES     (Q_STAGES),
    .K_STAGES     (K_STAGES)
  ) u_bc_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bc_slot        (bc_slot),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_row         (bc_row),
    .bc_lse         (bc_lse),
    .bc_dd          (bc_dd),
    .bc_scale       (bc_scale),
    .bc_data        (bc_data),
    .bc_kv_sel      (bc_kv_sel),
    .bc_kv_addr     (bc_kv_addr),
    .bc_rd_key      (bc_rd_key),
    .bc_rd_word     (bc_rd_word),
    .bc_tile        (bc_tile),
    .cd_valid       (cd_valid),
    .cd_key         (cd_key),
    .cd_any         (cd_any),
    .cd_kv_we       (cd_kv_we),
    .cd_rd          (cd_rd),
    .bist_en        (bist_en),
    .bist_start     (bist_start),
    .reset_n        (reset_n),
    .slot           (slot),
    .slot_valid     (slot_valid),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .slot_any       (slot_any),
    .slot_row       (slot_row),
    .slot_key       (slot_key),
    .slot_lse       (slot_lse),
    .slot_dd        (slot_dd),
    .scale          (scale),
    .tile           (tile),
    .rd             (rd),
    .rd_key         (rd_key),
    .rd_word        (rd_word),
    .bist_en_q      (bist_en_q),
    .bist_start_q   (bist_start_q),
    .kv_we          (kv_we),
    .kv_sel         (kv_sel),
    .kv_addr        (kv_addr),
    .kv_data        (kv_data),
    .score_valid    (score_valid),
    .score_q        (score_q),
    .score_do       (score_do),
    .phase2_q_valid (phase2_q_valid),
    .phase2_q       (phase2_q),
    .k_valid        (lanes_valid),
    .k_lanes        (k_lanes),
    .phase2_k_valid (phase2_k_valid),
    .phase2_k       (phase2_k)
  );

  // Armed in the checks section, in simulation only
  logic check_en;

  // ==========================================================================
  // BIST engine
  // ==========================================================================

  logic         engine_done;
  logic         engine_fail;
  logic [3:0]   engine_fail_macro;
  logic [7:0]   engine_fail_addr;
  logic [9:0]   mem_ce;
  logic [9:0]   mem_we;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [127:0] k_rdata;
  logic [127:0] v_rdata;
  logic [255:0] bank_rdata [4];
  logic [63:0]  file_rdata [4];

  bist_part u_bist_part (
    .clk             (clk),
    .rst_n           (reset_n),
    .bist_en         (bist_en_q),
    .bist_start      (bist_start_q),
    .bist_done       (engine_done),
    .bist_fail       (engine_fail),
    .bist_fail_macro (engine_fail_macro),
    .bist_fail_addr  (engine_fail_addr),
    .mem_ce          (mem_ce),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .rd_k            (k_rdata),
    .rd_v            (v_rdata),
    .rd_dk0          (bank_rdata[0]),
    .rd_dk1          (bank_rdata[1]),
    .rd_dk2          (bank_rdata[2]),
    .rd_dk3          (bank_rdata[3]),
    .rd_dq0          (file_rdata[0]),
    .rd_dq1          (file_rdata[1]),
    .rd_dq2          (file_rdata[2]),
    .rd_dq3          (file_rdata[3])
  );

  // ==========================================================================
  // Phase 1
  // ==========================================================================

  kv_store #(
    .LANES (LANES)
  ) u_kv_store (
    .clk         (clk),
    .rst_n       (reset_n),
    .check_en    (check_en),
    .bist_en     (bist_en_q),
    .start       (slot_valid),
    .key         (slot_key),
    .lanes_valid (lanes_valid),
    .lanes_start (lanes_start),
    .k_lanes     (k_lanes),
    .v_lanes     (v_lanes),
    .kv_we       (kv_we),
    .kv_sel      (kv_sel),
    .kv_addr     (kv_addr),
    .kv_data     (kv_data),
    .bist_ce     (mem_ce[1:0]),
    .bist_we     (mem_we[1:0]),
    .bist_addr   (mem_addr),
    .bist_wdata  (mem_wdata[127:0]),
    .k_rdata     (k_rdata),
    .v_rdata     (v_rdata)
  );

  logic  dot_valid;
  fp32_t qk_dot;
  fp32_t dov_dot;

  score #(
    .LANES (LANES)
  ) u_score (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (lanes_valid),
    .in_start  (lanes_start),
    .q_lanes   (score_q),
    .k_lanes   (k_lanes),
    .do_lanes  (score_do),
    .v_lanes   (v_lanes),
    .out_valid (dot_valid),
    .qk_dot    (qk_dot),
    .dov_dot   (dov_dot)
  );

  logic  ds_valid;
  fp32_t ds;

  grad_scalar #(
    .DEPTH (ROW_DEPTH)
  ) u_grad_scalar (
    .clk       (clk),
    .rst_n     (reset_n),
    .check_en  (check_en),
    .push      (slot_valid),
    .lse       (slot_lse),
    .dd        (slot_dd),
    .scale     (scale),
    .dot_valid (dot_valid),
    .qk_dot    (qk_dot),
    .dov_dot   (dov_dot),
    .ds_valid  (ds_valid),
    .ds        (ds)
  );

  // ==========================================================================
  // Phase 2
  // ==========================================================================

  // Every slot, empty ones too, is queued so the row's last slot reaches the
  // partial drain even where this partition has no coordinate.
  logic       phase2_start;
  logic       phase2_valid;
  logic       phase2_first;
  logic       phase2_last;
  logic       phase2_any;
  logic [2:0] phase2_row;
  logic [4:0] phase2_key;

  delay_reg #(
    .WIDTH (1),
    .DEPTH (PHASE2 - 1)
  ) u_phase2_start (
    .clk   (clk),
    .rst_n (reset_n),
    .in    (slot),
    .out   (phase2_start)
  );

  slot_fifo #(
    .WIDTH (12),
    .DEPTH (SLOT_DEPTH)
  ) u_slots (
    .clk       (clk),
    .rst_n     (reset_n),
    .check_en  (check_en),
    .push      (slot),
    .push_data ({slot_valid, slot_first, slot_last, slot_any, slot_row, slot_key}),
    .pop       (phase2_start),
    .pop_data  ({phase2_valid, phase2_first, phase2_last, phase2_any, phase2_row, phase2_key})
  );

  logic         dk_valid;
  logic [255:0] dk_data;

  dk_update #(
    .LANES   (LANES),
    .RMW_LAT (RMW_LAT)
  ) u_dk_update (
    .clk         (clk),
    .rst_n       (reset_n),
    .check_en    (check_en),
    .scan_en     (scan_en),
    .bist_en     (bist_en_q),
    .tile        (tile),
    .start       (phase2_start),
    .start_valid (phase2_valid),
    .start_key   (phase2_key),
    .ds_valid    (ds_valid),
    .ds          (ds),
    .q_lanes     (phase2_q),
    .rd          (rd),
    .rd_key      (rd_key),
    .rd_word     (rd_word),
    .rd_valid    (dk_valid),
    .rd_data     (dk_data),
    .bist_ce     (mem_ce[5:2]),
    .bist_we     (mem_we[5:2]),
    .bist_addr   (mem_addr[5:0]),
    .bist_wdata  (mem_wdata),
    .bank_rdata  (bank_rdata)
  );

  logic         partial_valid;
  logic [255:0] partial_data;

  dq_partial #(
    .LANES   (LANES),
    .RMW_LAT (RMW_LAT)
  ) u_dq_partial (
    .clk         (clk),
    .rst_n       (reset_n),
    .check_en    (check_en),
    .scan_en     (scan_en),
    .bist_en     (bist_en_q),
    .start       (phase2_start),
    .start_valid (phase2_valid),
    .start_first (phase2_first),
    .start_last  (phase2_last),
    .start_any   (phase2_any),
    .start_row   (phase2_row),
    .ds_valid    (ds_valid),
    .ds          (ds),
    .k_lanes     (phase2_k),
    .send_valid  (partial_valid),
    .send_data   (partial_data),
    .bist_re     (mem_ce[9:6]),
    .bist_we     (mem_we[9:6]),
    .bist_addr   (mem_addr[5:0]),
    .bist_wdata  (mem_wdata[63:0]),
    .file_rdata  (file_rdata)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  pq_out u_pq_out (
    .clk             (clk),
    .rst_n           (reset_n),
    .check_en        (check_en),
    .bist_en         (bist_en_q),
    .partial_valid   (partial_valid),
    .partial_data    (partial_data),
    .dk_valid        (dk_valid),
    .dk_data         (dk_data),
    .done            (engine_done),
    .fail            (engine_fail),
    .fail_macro      (engine_fail_macro),
    .fail_addr       (engine_fail_addr),
    .pq_valid        (pq_valid),
    .pq_kind         (pq_kind),
    .pq_data         (pq_data),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The query and key lines must deliver lane 0 in the cycle after ds
  logic ds_due;

  delay_reg #(
    .WIDTH (1),
    .DEPTH (K_STAGES)
  ) u_ds_due (
    .clk   (clk),
    .rst_n (reset_n),
    .in    (lanes_start),
    .out   (ds_due)
  );

  logic ds_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ds_held <= 1'b0;
    end else begin
      ds_held <= ds_valid;
    end
  end

`ifndef SYNTHESIS
  // The checks wait for the reset pin as well as the reset flop, because the
  // flop powers up undefined. They also wait until the pin has been low at a
  // clock edge, because the top drives the pin from flops that can power up
  // high, which armed them on uncleared state in the top's gate-level runs.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign check_en = reset_seen && rst_n && reset_n;

  always_ff @(posedge clk) begin
    if (check_en && !bist_en_q) begin
      assert (score_valid == lanes_valid)
        else $error("sbu_part: broadcast lanes and tile lanes out of step");
      assert (phase2_q_valid == phase2_k_valid)
        else $error("sbu_part: query line and key line out of step");
      assert (ds_due == ds_held)
        else $error("sbu_part: ds does not meet the phase 2 lanes");
    end
  end
`endif

endmodule
