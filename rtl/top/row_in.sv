// ============================================================================
// row_in.sv : row stream into the ring and the D dot product
// ============================================================================

module row_in
  import sbu_pkg::BF_MUL_LAT;
  import sbu_pkg::FP_ADD_LAT;
  import sbu_pkg::fp32_t;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Row stream
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,

  // Ring reads from the scheduler, which win over writes
  input  logic         ring_read,
  input  logic [7:0]   ring_raddr,
  input  logic         ring_release,
  output logic [5:0]   rows_complete,

  // q and do memories
  output logic         qmem_ce,
  output logic         qmem_we,
  output logic [7:0]   qmem_addr,
  output logic [127:0] qmem_wdata,
  output logic         domem_ce,
  output logic         domem_we,
  output logic [7:0]   domem_addr,
  output logic [127:0] domem_wdata,

  // lse and D file, write port
  output logic         lsemem_we,
  output logic [5:0]   lsemem_waddr,
  output logic [63:0]  lsemem_wdata
);

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("row_in: LANES must be 8 or 4");
  end

  // The D products take LANES elements a cycle, so a do beat is taken every
  // 8 / LANES cycles.
  localparam int HALVES = 8 / LANES;

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_pop;

  stream_rx #(
    .WIDTH (256),
    .DEPTH (2)
  ) u_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (row_valid),
    .in_ready  (row_ready),
    .in_data   (row_data),
    .out_valid (beat_valid),
    .out_data  (beat_data),
    .out_pop   (beat_pop)
  );

  // --------------------------------------------------------------------------
  // Beat sequencing
  // --------------------------------------------------------------------------

  logic [3:0] beat_index;
  logic [5:0] rows_started;
  logic [5:0] rows_released;
  logic [5:0] ring_used;
  logic       is_q_beat;
  logic       is_do_beat;
  logic       is_lse_beat;
  logic       ring_free;
  logic       q_take;
  logic       do_write;
  logic       lse_take;
  logic       lse_held;
  logic       dd_held;
  logic       lse_write;
  logic [2:0] do_word;
  logic       dot_ready;

  assign ring_used   = rows_started - rows_released;
  assign is_q_beat   = (beat_index < 4'd4);
  assign is_do_beat  = (beat_index >= 4'd4) && (beat_index < 4'd12);
  assign is_lse_beat = (beat_index == 4'd12);
  assign do_word     = 3'(beat_index - 4'd4);

  // A row takes its ring entry with its first beat.
  assign ring_free = (beat_index != 4'd0) || (ring_used < 6'd32);

  assign q_take   = beat_valid && is_q_beat && ring_free;
  assign do_write = beat_valid && is_do_beat && !ring_read && dot_ready;
  assign lse_take = beat_valid && is_lse_beat && !lse_held;
  assign beat_pop = q_take || do_write || lse_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index    <= 4'd0;
      rows_started  <= 6'd0;
      rows_released <= 6'd0;
    end else begin
      if (q_take && (beat_index == 4'd0)) begin
        rows_started <= rows_started + 6'd1;
      end
      if (beat_pop) begin
        beat_index <= is_lse_beat ? 4'd0 : beat_index + 4'd1;
      end
      if (ring_release) begin
        rows_released <= rows_released + 6'd1;
      end
    end
  end

  // q words wait here for the do beats
  // Word w of q is written together with word w of do, so a row needs only
  // 8 free ring cycles, and rows of two slots keep up with the grid.
  logic [7:0][127:0] q_hold;

  always_ff @(posedge clk) begin
    if (q_take) begin
      q_hold[2*beat_index[1:0]]   <= beat_data[127:0];
      q_hold[2*beat_index[1:0]+1] <= beat_data[255:128];
    end
  end

  // --------------------------------------------------------------------------
  // Ring ports
  // --------------------------------------------------------------------------

  logic [4:0] write_slot;

  assign write_slot = rows_started[4:0] - 5'd1;

  assign qmem_ce     = ring_read || do_write;
  assign qmem_we     = !ring_read && do_write;
  assign qmem_addr   = ring_read ? ring_raddr : {write_slot, do_word};
  assign qmem_wdata  = q_hold[do_word];

  assign domem_ce    = ring_read || do_write;
  assign domem_we    = !ring_read && do_write;
  assign domem_addr  = ring_read ? ring_raddr : {write_slot, do_word};
  assign domem_wdata = beat_data[255:128];

  // --------------------------------------------------------------------------
  // D = dot64(o, do)
  // --------------------------------------------------------------------------

  // Operand register
  // The FIFO read mux and a 16-bit product do not fit one cycle together.
  // At LANES = 4 the high elements drop into the low half in the cycle after
  // the capture, and the products read the low half only.
  logic [127:0] dot_o;
  logic [127:0] dot_do;
  logic         dot_valid;
  logic         part_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= do_write;
    end
  end

  if (HALVES == 1) begin : g_full_word
    always_ff @(posedge clk) begin
      if (do_write) begin
        dot_o  <= beat_data[127:0];
        dot_do <= beat_data[255:128];
      end
    end

    assign dot_ready  = 1'b1;
    assign part_valid = dot_valid;
  end else begin : g_half_word
    logic high_half;

    always_ff @(posedge clk) begin
      if (do_write) begin
        dot_o  <= beat_data[127:0];
        dot_do <= beat_data[255:128];
      end else begin
        dot_o[63:0]  <= dot_o[127:64];
        dot_do[63:0] <= dot_do[127:64];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        high_half <= 1'b0;
      end else begin
        high_half <= dot_valid;
      end
    end

    assign dot_ready  = !dot_valid;
    assign part_valid = dot_valid || high_half;
  end

  // Products of the lanes
  // node[LANES + i] = node[2i] + node[2i + 1] builds levels 1 to log2(LANES)
  // of the tree in index order, with node[2 LANES - 2] as the part sum.
  fp32_t [2*LANES-2:0] node;

  for (genvar k = 0; k < LANES; k++) begin : g_product
    bf16_prod u_prod (
      .clk (clk),
      .a   (dot_o[16*k +: 16]),
      .b   (dot_do[16*k +: 16]),
      .y   (node[k])
    );
  end

  for (genvar i = 0; i < LANES - 1; i++) begin : g_node
    fp32_add u_add (
      .clk (clk),
      .a   (node[2*i]),
      .b   (node[2*i+1]),
      .y   (node[LANES+i])
    );
  end

  // Part sum valid
  localparam int PART_LEVELS = $clog2(LANES);
  localparam int PART_LAT    = BF_MUL_LAT + PART_LEVELS * FP_ADD_LAT;

  logic [PART_LAT-1:0] part_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_pipe <= '0;
    end else begin
      part_pipe <= {part_pipe[PART_LAT-2:0], part_valid};
    end
  end

  // Level 0 of the pairs
  localparam int PAIR_LEVELS = 6 - PART_LEVELS;

  logic                   part_out_valid;
  fp32_t                  part_out;
  logic                   first_odd;
  fp32_t                  first_even;
  fp32_t                  first_sum;
  logic  [FP_ADD_LAT-1:0] first_pipe;

  assign part_out_valid = part_pipe[PART_LAT-1];
  assign part_out       = node[2*LANES-2];

  fp32_add u_first_pair (
    .clk (clk),
    .a   (first_even),
    .b   (part_out),
    .y   (first_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_odd  <= 1'b0;
      first_pipe <= '0;
    end else begin
      if (part_out_valid) begin
        first_odd <= ~first_odd;
      end
      first_pipe <= {first_pipe[FP_ADD_LAT-2:0], part_out_valid && first_odd};
    end
  end

  always_ff @(posedge clk) begin
    if (part_out_valid && !first_odd) begin
      first_even <= part_out;
    end
  end

  // Levels 1 and up share one adder, behind an operand register
  // A level-0 sum and a shared sum can arrive in one cycle, but never both as
  // the second of a pair. Level-0 pairs close at least four cycles apart,
  // more than the shared adder's SHARED_LAT, and the q and lse beats between
  // two rows keep the last pair of a row clear of the next row.
  localparam int SHARED_LAT = FP_ADD_LAT + 1;

  if (SHARED_LAT >= 4) begin : g_shared_check
    $error("row_in: the shared pair adder needs FP_ADD_LAT of 2 or less");
  end

  logic  [PAIR_LEVELS-1:1] upper_odd;
  fp32_t [PAIR_LEVELS-1:1] upper_even;
  logic                    low_valid;
  logic                    high_valid;
  logic  [1:0]             high_level;
  logic                    issue_low;
  logic                    issue_high;
  logic                    issue;
  logic  [1:0]             issue_level;
  fp32_t                   issue_b;
  fp32_t                   shared_sum;
  fp32_t                   shared_a;
  fp32_t                   shared_b;
  logic  [SHARED_LAT-1:0]  shared_pipe;
  logic  [1:0]             shared_level [SHARED_LAT];
  logic  [1:0]             out_level;

  assign out_level   = shared_level[SHARED_LAT-1];
  assign low_valid   = first_pipe[FP_ADD_LAT-1];
  assign high_valid  = shared_pipe[SHARED_LAT-1] && (out_level != 2'(PAIR_LEVELS - 1));
  assign high_level  = out_level + 2'd1;
  assign issue_low   = low_valid && upper_odd[1];
  assign issue_high  = high_valid && upper_odd[high_level];
  assign issue       = issue_low || issue_high;
  assign issue_level = issue_low ? 2'd1 : high_level;
  assign issue_b     = issue_low ? first_sum : shared_sum;

  always_ff @(posedge clk) begin
    shared_a <= upper_even[issue_level];
    shared_b <= issue_b;
  end

  fp32_add u_shared_pair (
    .clk (clk),
    .a   (shared_a),
    .b   (shared_b),
    .y   (shared_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_odd   <= '0;
      shared_pipe <= '0;
    end else begin
      if (low_valid) begin
        upper_odd[1] <= ~upper_odd[1];
      end
      if (high_valid) begin
        upper_odd[high_level] <= ~upper_odd[high_level];
      end
      shared_pipe <= {shared_pipe[SHARED_LAT-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (low_valid && !upper_odd[1]) begin
      upper_even[1] <= first_sum;
    end
    if (high_valid && !upper_odd[high_level]) begin
      upper_even[high_level] <= shared_sum;
    end
    shared_level[0] <= issue_level;
    for (int i = 1; i < SHARED_LAT; i++) begin
      shared_level[i] <= shared_level[i-1];
    end
  end

  logic  dd_valid;
  fp32_t dd_value;

  assign dd_valid = shared_pipe[SHARED_LAT-1] && (out_level == 2'(PAIR_LEVELS - 1));
  assign dd_value = shared_sum;

  // --------------------------------------------------------------------------
  // lse and D write
  // --------------------------------------------------------------------------

  fp32_t lse_reg;
  fp32_t dd_reg;

  assign lse_write    = lse_held && dd_held;
  assign lsemem_we    = lse_write;
  assign lsemem_waddr = {1'b0, rows_complete[4:0]};
  assign lsemem_wdata = {dd_reg, lse_reg};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lse_held      <= 1'b0;
      dd_held       <= 1'b0;
      rows_complete <= 6'd0;
    end else begin
      if (lse_take) begin
        lse_held <= 1'b1;
      end else if (lse_write) begin
        lse_held <= 1'b0;
      end
      if (dd_valid) begin
        dd_held <= 1'b1;
      end else if (lse_write) begin
        dd_held <= 1'b0;
      end
      if (lse_write) begin
        rows_complete <= rows_complete + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lse_take) begin
      lse_reg <= beat_data[31:0];
    end
    if (dd_valid) begin
      dd_reg <= dd_value;
    end
  end

`ifndef SYNTHESIS
  // The checks wait until the reset has been low at a clock edge, because
  // rst_n comes from a register that powers up undefined.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) dd_valid |-> !dd_held)
    else $error("row_in: D of a row arrived before the previous one was written");

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(issue_low && issue_high))
    else $error("row_in: two pairs of the D tree met at the shared adder");
`endif

endmodule
