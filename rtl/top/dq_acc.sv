// ============================================================================
// dq_acc.sv : four-partition dQ sum and row accumulators
// ============================================================================

module dq_acc
  import sbu_pkg::FP_ADD_LAT;
  import sbu_pkg::fp32_t;
#(
  parameter int LANES     = 8,
  parameter int RES_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Partition outputs
  input  logic [3:0]                  pq_valid,
  input  logic [3:0]                  pq_kind,
  input  logic [3:0][255:0]           pq_data,

  // Result FIFO
  input  logic [$clog2(RES_DEPTH):0]  res_count,
  output logic                        push_valid,
  output logic                        push_kind,
  output logic [255:0]                push_data,
  output logic                        dk_read,

  // BIST access to the banks
  input  logic                        bist_en,
  input  logic [3:0]                  bist_ce,
  input  logic [3:0]                  bist_we,
  input  logic [5:0]                  bist_addr,
  input  logic [255:0]                bist_wdata,
  output logic [3:0][255:0]           bank_rdata
);

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("dq_acc: LANES must be 8 or 4");
  end

  localparam int HALVES = 8 / LANES;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic [3:0]        in_valid;
  logic [3:0]        in_kind;
  logic [3:0][255:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
    end else begin
      in_valid <= pq_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind <= pq_kind;
  end

  // At LANES = 4 the high half of a partial word drops into the low half in
  // the cycle after its capture, so the adders read the low lanes only. This
  // relies on a partial word arriving at most every second cycle.
  for (genvar p = 0; p < 4; p++) begin : g_input
    if (HALVES == 1) begin : g_full
      always_ff @(posedge clk) begin
        in_data[p] <= pq_data[p];
      end
    end else begin : g_half
      always_ff @(posedge clk) begin
        in_data[p][255:128] <= pq_data[p][255:128];
        in_data[p][127:0]   <= pq_valid[p] ? pq_data[p][127:0] : in_data[p][255:128];
      end
    end
  end

  // Lanes at the adders
  logic partial_in;
  logic lane_valid;
  logic lane_last;

  assign partial_in = in_valid[0] && !in_kind[0];

  if (HALVES == 1) begin : g_one_part
    assign lane_valid = partial_in;
    assign lane_last  = 1'b1;
  end else begin : g_two_parts
    logic high_half;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        high_half <= 1'b0;
      end else begin
        high_half <= partial_in;
      end
    end

    assign lane_valid = partial_in || high_half;
    assign lane_last  = high_half;
  end

  // --------------------------------------------------------------------------
  // Four-input sum, (P0 + P1) + (P2 + P3)
  // --------------------------------------------------------------------------

  // Placement: each input register under its partition, at the edge that
  // faces the partner partition, P0 + P1 in the channel between u_part0 and
  // u_part1, P2 + P3 between u_part2 and u_part3, west_stage at the middle of
  // the strip (x = 258 um), east_stage next to P2 + P3, and the final add and
  // dk_data beside the banks. Every wire of the bus then stays within about
  // 200 um, and every partition sees the same depth.
  localparam int SUM_LAT = 2 * FP_ADD_LAT + 1;

  fp32_t [LANES-1:0]   sum01;
  fp32_t [LANES-1:0]   sum23;
  fp32_t [LANES-1:0]   sum;
  logic  [255:0]       west_stage;
  logic  [255:0]       east_stage;
  logic  [SUM_LAT-1:0] sum_valid_pipe;
  logic  [SUM_LAT-1:0] sum_last_pipe;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    fp32_add u_add01 (
      .clk (clk),
      .a   (in_data[0][32*k +: 32]),
      .b   (in_data[1][32*k +: 32]),
      .y   (sum01[k])
    );

    fp32_add u_add23 (
      .clk (clk),
      .a   (in_data[2][32*k +: 32]),
      .b   (in_data[3][32*k +: 32]),
      .y   (sum23[k])
    );

    fp32_add u_add (
      .clk (clk),
      .a   (west_stage[32*k +: 32]),
      .b   (east_stage[32*k +: 32]),
      .y   (sum[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_pipe <= '0;
    end else begin
      sum_valid_pipe <= {sum_valid_pipe[SUM_LAT-2:0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    sum_last_pipe <= {sum_last_pipe[SUM_LAT-2:0], lane_last};
  end

  // Whole words
  logic         sum_valid;
  logic         sum_last;
  logic [255:0] sum_word;

  assign sum_valid = sum_valid_pipe[SUM_LAT-1];
  assign sum_last  = sum_last_pipe[SUM_LAT-1];

  if (HALVES == 1) begin : g_word_full
    assign sum_word = sum;
  end else begin : g_word_halves
    fp32_t [LANES-1:0] sum_low;

    always_ff @(posedge clk) begin
      if (sum_valid && !sum_last) begin
        sum_low <= sum;
      end
    end

    assign sum_word = {sum, sum_low};
  end

  // --------------------------------------------------------------------------
  // Bus stages and dK words
  // --------------------------------------------------------------------------

  // Each stage carries either the pair sum of its side or a dK word, which
  // never meet because the readout starts only after the drain. dK words
  // come from one partition at a time and pass unchanged.
  logic         dk_west_valid;
  logic         dk_east_valid;
  logic         dk_valid;
  logic [255:0] dk_data;
  logic [3:0]   dk_in;

  assign dk_in = in_valid & in_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dk_west_valid <= 1'b0;
      dk_east_valid <= 1'b0;
      dk_valid      <= 1'b0;
    end else begin
      dk_west_valid <= dk_in[0] || dk_in[1];
      dk_east_valid <= dk_in[2] || dk_in[3];
      dk_valid      <= dk_west_valid || dk_east_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dk_in[0] || dk_in[1]) begin
      west_stage <= dk_in[1] ? in_data[1] : in_data[0];
    end else begin
      west_stage <= 256'(sum01);
    end
    if (dk_in[2] || dk_in[3]) begin
      east_stage <= dk_in[3] ? in_data[3] : in_data[2];
    end else begin
      east_stage <= 256'(sum23);
    end
    dk_data <= dk_east_valid ? east_stage : west_stage;
  end

  // --------------------------------------------------------------------------
  // Accumulator writes
  // --------------------------------------------------------------------------

  // Word w of ring row r is in bank w mod 4 at address 2r + w/4.
  // During a tile switch the dK words of one key fill a ring row in the same
  // way, so the banks double as the readout buffer and the partitions can be
  // read at full rate against a stalled result stream.
  logic         partial_write;
  logic         write_valid;
  logic [255:0] write_data;
  logic [2:0]   write_word;
  logic [5:0]   rows_written;
  logic [31:0]  row_is_dk;

  assign partial_write = sum_valid && sum_last;
  assign write_valid   = partial_write || dk_valid;
  assign write_data    = dk_valid ? dk_data : sum_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word   <= 3'd0;
      rows_written <= 6'd0;
    end else if (write_valid) begin
      write_word <= write_word + 3'd1;
      if (write_word == 3'd7) begin
        rows_written <= rows_written + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      row_is_dk[rows_written[4:0]] <= dk_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Record reads
  // --------------------------------------------------------------------------

  // Writes cannot wait, so a read into the bank being written waits a cycle.
  localparam int COUNT_W = $clog2(RES_DEPTH) + 1;

  logic [5:0] read_row;
  logic [2:0] read_word;
  logic       read_conflict;
  logic       read_room;
  logic       read_valid;
  logic       read_pending;
  logic [1:0] read_bank_q;
  logic       read_kind_q;

  assign read_conflict = write_valid && (write_word[1:0] == read_word[1:0]);
  assign read_room     = (res_count + COUNT_W'(read_pending)) < COUNT_W'(RES_DEPTH);
  assign read_valid    = (rows_written != read_row) && !read_conflict && read_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row     <= 6'd0;
      read_word    <= 3'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
      if (read_valid) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7) begin
          read_row <= read_row + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_word[1:0];
    read_kind_q <= row_is_dk[read_row[4:0]];
  end

  // The credit return crosses the strip to the scheduler, so it leaves from
  // a register. The scheduler only sees its credits back a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dk_read <= 1'b0;
    end else begin
      dk_read <= read_valid && row_is_dk[read_row[4:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [3:0]      bank_ce;
  logic [3:0]      bank_we;
  logic [3:0][5:0] bank_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b]   = write_valid && (write_word[1:0] == 2'(b));
      bank_ce[b]   = bank_we[b] || (read_valid && (read_word[1:0] == 2'(b)));
      bank_addr[b] = bank_we[b] ? {rows_written[4:0], write_word[2]} : {read_row[4:0], read_word[2]};
    end
  end

  sram_64x256 u_bank0 (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (write_data),
    .rdata      (bank_rdata[0]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_64x256 u_bank1 (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (write_data),
    .rdata      (bank_rdata[1]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_64x256 u_bank2 (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (write_data),
    .rdata      (bank_rdata[2]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_64x256 u_bank3 (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (write_data),
    .rdata      (bank_rdata[3]),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we[3]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // --------------------------------------------------------------------------
  // Result FIFO push
  // --------------------------------------------------------------------------

  assign push_valid = read_pending;
  assign push_kind  = read_kind_q;
  assign push_data  = bank_rdata[read_bank_q];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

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

  logic [3:0] partial_flags;

  assign partial_flags = pq_valid & ~pq_kind;

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) (partial_flags == 4'd0) || (partial_flags == 4'hF))
    else $error("dq_acc: pq_valid of the partials disagree across partitions, %b", partial_flags);

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) $onehot0(pq_valid & pq_kind))
    else $error("dq_acc: dK words from two partitions in one cycle");

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(partial_write && dk_valid))
    else $error("dq_acc: dQ partial and dK word meet at the banks");

  if (HALVES > 1) begin : g_rate_check
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) (partial_flags != 4'd0) |=> (pq_valid == 4'd0))
      else $error("dq_acc: partition words in two successive cycles after a partial word");
  end

`endif

endmodule
