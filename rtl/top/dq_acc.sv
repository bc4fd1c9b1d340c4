// ============================================================================
// dq_acc.sv : four-partition dQ sum and row accumulators
// ============================================================================

module dq_acc
  import sbu_pkg::*;
#(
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
    in_data <= pq_data;
  end

  // --------------------------------------------------------------------------
  // Four-input sum, (P0 + P1) + (P2 + P3)
  // --------------------------------------------------------------------------

  localparam int SUM_LAT = 2 * FP_ADD_LAT;

  fp32_t [7:0] sum01;
  fp32_t [7:0] sum23;
  fp32_t [7:0] sum;
  logic  [SUM_LAT-1:0] sum_pipe;
  logic  partial_in;

  assign partial_in = in_valid[0] && !in_kind[0];

  for (genvar k = 0; k < 8; k++) begin : g_lane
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
      .a   (sum01[k]),
      .b   (sum23[k]),
      .y   (sum[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_pipe <= '0;
    end else begin
      sum_pipe <= {sum_pipe[SUM_LAT-2:0], partial_in};
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator writes
  // --------------------------------------------------------------------------

  // Word w of ring row r is in bank w mod 4 at address 2r + w/4.
  // During a tile switch the dK words of one key fill a ring row in the same
  // way, so the banks double as the readout buffer and the partitions can be
  // read at full rate against a stalled result stream.
  logic         partial_write;
  logic         dk_valid;
  logic [255:0] dk_data;
  logic         write_valid;
  logic [255:0] write_data;
  logic [2:0]   write_word;
  logic [5:0]   rows_written;
  logic [31:0]  row_is_dk;

  assign partial_write = sum_pipe[SUM_LAT-1];
  assign write_valid   = partial_write || dk_valid;
  assign write_data    = dk_valid ? dk_data : sum;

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

  assign dk_read = read_valid && row_is_dk[read_row[4:0]];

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

  // dK words come from one partition at a time and pass unchanged.
  always_comb begin
    dk_valid = 1'b0;
    dk_data  = '0;
    for (int p = 0; p < 4; p++) begin
      if (in_valid[p] && in_kind[p]) begin
        dk_valid = 1'b1;
        dk_data  = dk_data | in_data[p];
      end
    end
  end

  assign push_valid = read_pending;
  assign push_kind  = read_kind_q;
  assign push_data  = bank_rdata[read_bank_q];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic [3:0] partial_flags;

  assign partial_flags = pq_valid & ~pq_kind;

  assert property (@(posedge clk) disable iff (!rst_n) (partial_flags == 4'd0) || (partial_flags == 4'hF))
    else $error("dq_acc: pq_valid of the partials disagree across partitions, %b", partial_flags);

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pq_valid & pq_kind))
    else $error("dq_acc: dK words from two partitions in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(partial_write && dk_valid))
    else $error("dq_acc: dQ partial and dK word meet at the banks");

`endif

endmodule
