// ============================================================================
// row_in.sv : row stream into the ring and the D dot product
// ============================================================================

module row_in
  import sbu_pkg::*;
(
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

  assign ring_used   = rows_started - rows_released;
  assign is_q_beat   = (beat_index < 4'd4);
  assign is_do_beat  = (beat_index >= 4'd4) && (beat_index < 4'd12);
  assign is_lse_beat = (beat_index == 4'd12);
  assign do_word     = 3'(beat_index - 4'd4);

  // A row takes its ring entry with its first beat.
  assign ring_free = (beat_index != 4'd0) || (ring_used < 6'd32);

  assign q_take   = beat_valid && is_q_beat && ring_free;
  assign do_write = beat_valid && is_do_beat && !ring_read;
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
  logic [127:0] dot_o;
  logic [127:0] dot_do;
  logic         dot_valid;

  always_ff @(posedge clk) begin
    if (do_write) begin
      dot_o  <= beat_data[127:0];
      dot_do <= beat_data[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= do_write;
    end
  end

  // Word products
  fp32_t [7:0] product;

  for (genvar k = 0; k < 8; k++) begin : g_product
    bf16_prod u_prod (
      .clk (clk),
      .a   (dot_o[16*k +: 16]),
      .b   (dot_do[16*k +: 16]),
      .y   (product[k])
    );
  end

  // Word sum, levels 1 to 3
  fp32_t [3:0] level1;
  fp32_t [1:0] level2;
  fp32_t       word_sum;

  for (genvar k = 0; k < 4; k++) begin : g_level1
    fp32_add u_add (
      .clk (clk),
      .a   (product[2*k]),
      .b   (product[2*k+1]),
      .y   (level1[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_level2
    fp32_add u_add (
      .clk (clk),
      .a   (level1[2*k]),
      .b   (level1[2*k+1]),
      .y   (level2[k])
    );
  end

  fp32_add u_level3 (
    .clk (clk),
    .a   (level2[0]),
    .b   (level2[1]),
    .y   (word_sum)
  );

  // Word sum valid
  localparam int WORD_LAT = BF_MUL_LAT + 3 * FP_ADD_LAT;

  logic [WORD_LAT-1:0] word_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pipe <= '0;
    end else begin
      word_pipe <= {word_pipe[WORD_LAT-2:0], dot_valid};
    end
  end

  // Levels 4 to 6 pair consecutive sums in arrival order
  logic  [2:0] pair_odd;
  logic  [2:0] pair_in_valid;
  fp32_t [2:0] pair_in;
  fp32_t [2:0] pair_even;
  fp32_t [2:0] pair_sum;
  logic  [FP_ADD_LAT-1:0] pair_pipe [3];

  assign pair_in_valid[0] = word_pipe[WORD_LAT-1];
  assign pair_in[0]       = word_sum;

  for (genvar level = 0; level < 3; level++) begin : g_pair
    fp32_add u_add (
      .clk (clk),
      .a   (pair_even[level]),
      .b   (pair_in[level]),
      .y   (pair_sum[level])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_odd[level]  <= 1'b0;
        pair_pipe[level] <= '0;
      end else begin
        if (pair_in_valid[level]) begin
          pair_odd[level] <= ~pair_odd[level];
        end
        pair_pipe[level] <= {pair_pipe[level][FP_ADD_LAT-2:0], pair_in_valid[level] & pair_odd[level]};
      end
    end

    always_ff @(posedge clk) begin
      if (pair_in_valid[level] && !pair_odd[level]) begin
        pair_even[level] <= pair_in[level];
      end
    end

    if (level < 2) begin : g_next
      assign pair_in_valid[level+1] = pair_pipe[level][FP_ADD_LAT-1];
      assign pair_in[level+1]       = pair_sum[level];
    end
  end

  logic  dd_valid;
  fp32_t dd_value;

  assign dd_valid = pair_pipe[2][FP_ADD_LAT-1];
  assign dd_value = pair_sum[2];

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
  assert property (@(posedge clk) disable iff (!rst_n) dd_valid |-> !dd_held)
    else $error("row_in: D of a row arrived before the previous one was written");
`endif

endmodule
