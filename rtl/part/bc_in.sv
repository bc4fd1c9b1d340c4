// ============================================================================
// bc_in.sv : partition input registers and delay lines
// ============================================================================

module bc_in #(
  parameter int LANES        = 8,
  parameter int SCORE_STAGES = 3,
  parameter int Q_STAGES     = 36,
  parameter int K_STAGES     = 33
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Partition ports
  input  logic                 bc_slot,
  input  logic                 bc_first,
  input  logic                 bc_last,
  input  logic [2:0]           bc_row,
  input  logic [31:0]          bc_lse,
  input  logic [31:0]          bc_dd,
  input  logic [31:0]          bc_scale,
  input  logic [255:0]         bc_data,
  input  logic                 bc_kv_sel,
  input  logic [6:0]           bc_kv_addr,
  input  logic [4:0]           bc_rd_key,
  input  logic [2:0]           bc_rd_word,
  input  logic                 bc_tile,
  input  logic                 cd_valid,
  input  logic [4:0]           cd_key,
  input  logic                 cd_any,
  input  logic                 cd_kv_we,
  input  logic                 cd_rd,
  input  logic                 bist_en,
  input  logic                 bist_start,

  // Registered copies
  output logic                 reset_n,
  output logic                 slot,
  output logic                 slot_valid,
  output logic                 slot_first,
  output logic                 slot_last,
  output logic                 slot_any,
  output logic [2:0]           slot_row,
  output logic [4:0]           slot_key,
  output logic [31:0]          slot_lse,
  output logic [31:0]          slot_dd,
  output logic [31:0]          scale,
  output logic                 tile,
  output logic                 rd,
  output logic [4:0]           rd_key,
  output logic [2:0]           rd_word,
  output logic                 bist_en_q,
  output logic                 bist_start_q,

  // K/V load beat
  output logic                 kv_we,
  output logic                 kv_sel,
  output logic [6:0]           kv_addr,
  output logic [255:0]         kv_data,

  // Score operands
  output logic                 score_valid,
  output logic [16*LANES-1:0]  score_q,
  output logic [16*LANES-1:0]  score_do,

  // Phase 2 operands
  output logic                 phase2_q_valid,
  output logic [16*LANES-1:0]  phase2_q,
  input  logic                 k_valid,
  input  logic [16*LANES-1:0]  k_lanes,
  output logic                 phase2_k_valid,
  output logic [16*LANES-1:0]  phase2_k
);

  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int CW          = $clog2(SLOT_CYCLES);
  localparam int LW          = 16 * LANES;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  // Reset
  // rst_n is registered once more here so the partition's own reset tree
  // starts from a flop at the pin, like every other input.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot         <= 1'b0;
      slot_valid   <= 1'b0;
      tile         <= 1'b0;
      rd           <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      slot         <= bc_slot;
      slot_valid   <= bc_slot && cd_valid;
      tile         <= bc_tile;
      rd           <= cd_rd;
      bist_en_q    <= bist_en;
      bist_start_q <= bist_start;
    end
  end

  // Slot fields and sidebands
  logic [255:0] data;
  logic         kv_we_port;
  logic         kv_sel_port;
  logic [6:0]   kv_addr_port;

  always_ff @(posedge clk) begin
    slot_first   <= bc_first;
    slot_last    <= bc_last;
    slot_any     <= cd_any;
    slot_row     <= bc_row;
    slot_key     <= cd_key;
    slot_lse     <= bc_lse;
    slot_dd      <= bc_dd;
    scale        <= bc_scale;
    rd_key       <= bc_rd_key;
    rd_word      <= bc_rd_word;
    kv_sel_port  <= bc_kv_sel;
    kv_addr_port <= bc_kv_addr;
    data         <= bc_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kv_we_port <= 1'b0;
    end else begin
      kv_we_port <= cd_kv_we;
    end
  end

  // ==========================================================================
  // Slot window
  // ==========================================================================

  // Cycle within the slot and the busy flag of a slot with a coordinate
  logic [CW-1:0] cycle_next;
  logic [CW-1:0] cycle_now;
  logic          busy_next;
  logic          busy_now;

  assign cycle_now = slot ? '0 : cycle_next;
  assign busy_now  = slot ? slot_valid : busy_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_next <= '0;
      busy_next  <= 1'b0;
    end else begin
      cycle_next <= cycle_now + 1'b1;
      busy_next  <= busy_now && (cycle_now != CW'(SLOT_CYCLES - 1));
    end
  end

  // Lane select
  // At four lanes a broadcast word stays for two cycles, lanes 0 to 3 in the
  // even cycle and 4 to 7 in the odd one.
  logic [LW-1:0] q_lanes;
  logic [LW-1:0] do_lanes;

  if (LANES == 8) begin : g_full
    assign q_lanes  = data[127:0];
    assign do_lanes = data[255:128];
  end else begin : g_half
    assign q_lanes  = cycle_now[0] ? data[127:64]  : data[63:0];
    assign do_lanes = cycle_now[0] ? data[255:192] : data[191:128];
  end

  // ==========================================================================
  // Register copies
  // ==========================================================================

  // Score copy
  logic [2*LW-1:0] score_pair;

  delay_line #(
    .WIDTH (2 * LW),
    .DEPTH (SCORE_STAGES)
  ) u_score_line (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (busy_now),
    .in_data   ({do_lanes, q_lanes}),
    .out_valid (score_valid),
    .out_data  (score_pair)
  );

  assign score_q  = score_pair[LW-1:0];
  assign score_do = score_pair[2*LW-1:LW];

  // Query line for the key-gradient update
  delay_line #(
    .WIDTH (LW),
    .DEPTH (Q_STAGES)
  ) u_q_line (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (busy_now),
    .in_data   (q_lanes),
    .out_valid (phase2_q_valid),
    .out_data  (phase2_q)
  );

  // Key line for the query-gradient partial
  delay_line #(
    .WIDTH (LW),
    .DEPTH (K_STAGES)
  ) u_k_line (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (k_valid),
    .in_data   (k_lanes),
    .out_valid (phase2_k_valid),
    .out_data  (phase2_k)
  );

  // K/V load copy, placed toward the tile memories
  delay_line #(
    .WIDTH (264),
    .DEPTH (1)
  ) u_kv_line (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (kv_we_port),
    .in_data   ({kv_sel_port, kv_addr_port, data}),
    .out_valid (kv_we),
    .out_data  ({kv_sel, kv_addr, kv_data})
  );

endmodule
