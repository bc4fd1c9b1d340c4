// ============================================================================
// coord_in.sv : coordinate FIFO, row summaries and stripe queues
// ============================================================================

module coord_in #(
  parameter int QUEUE_DEPTH = 16,
  parameter int INFO_DEPTH  = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Coordinate stream
  input  logic                       coord_valid,
  output logic                       coord_ready,
  // Bit 7 and bits 63:11 are reserved and ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                coord_data,
  // verilator lint_on UNUSEDSIGNAL

  // Coordinate memory
  output logic                       cmem_ce,
  output logic                       cmem_we,
  output logic [7:0]                 cmem_addr,
  output logic [63:0]                cmem_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                cmem_rdata,
  // verilator lint_on UNUSEDSIGNAL

  // Row summary towards the scheduler
  output logic                       info_valid,
  output logic                       info_tile_end,
  output logic [3:0]                 info_mask,
  output logic [3:0][8:0]            info_more,
  output logic [3:0][4:0]            info_key,
  input  logic                       info_pop,

  // Queue heads towards the scheduler
  output logic [3:0][4:0]            queue_head,
  output logic [3:0]                 queue_head_valid,
  input  logic [3:0]                 queue_pop
);

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  // Beat: [6:0] key, [7] row end, [8] tile end, [9] no coordinate
  logic       beat_valid;
  logic [9:0] beat;
  logic       beat_pop;
  logic [1:0] beat_part;
  logic       beat_coord;
  logic       beat_row_end;

  stream_rx #(
    .WIDTH (10),
    .DEPTH (2)
  ) u_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (coord_valid),
    .in_ready  (coord_ready),
    .in_data   ({coord_data[10:8], coord_data[6:0]}),
    .out_valid (beat_valid),
    .out_data  (beat),
    .out_pop   (beat_pop)
  );

  assign beat_part    = beat[6:5];
  assign beat_coord   = !beat[9];
  assign beat_row_end = beat[7];

  // --------------------------------------------------------------------------
  // Row summary
  // --------------------------------------------------------------------------

  // The first coordinate of each stripe travels in the row summary, so a
  // row's first slot never waits behind the other coordinates of the row.
  // Only the later ones go through the memory and the queues, and the
  // summary counts them per stripe.
  logic [3:0]      row_mask;
  logic [3:0][8:0] row_more;
  logic [3:0][4:0] row_key;
  logic [3:0]      mask_now;
  logic [3:0][8:0] more_now;
  logic            first_of_stripe;
  logic            to_memory;
  logic            info_full;
  logic            path_ready;
  logic            beat_take;
  logic            info_push;
  logic            info_tile_end_q;

  localparam int INFO_PTR_W = $clog2(INFO_DEPTH);
  localparam int INFO_W     = 1 + 4 + 36 + 20;

  logic [INFO_DEPTH-1:0][INFO_W-1:0] info_entry;
  logic [INFO_PTR_W-1:0]             info_wr;
  logic [INFO_PTR_W-1:0]             info_rd;
  logic [INFO_PTR_W:0]               info_used;

  // The summary is written in the cycle after the row end, from the updated
  // registers, so the row of the next beat starts from cleared ones.
  assign mask_now        = info_push ? 4'd0 : row_mask;
  assign more_now        = info_push ? '0 : row_more;
  assign first_of_stripe = beat_coord && !mask_now[beat_part];
  assign to_memory       = beat_coord && mask_now[beat_part];
  assign info_full       = (info_used + (INFO_PTR_W + 1)'(info_push)) == (INFO_PTR_W + 1)'(INFO_DEPTH);
  assign beat_take       = beat_valid && (!to_memory || path_ready) && !(beat_row_end && info_full);
  assign beat_pop        = beat_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_mask  <= 4'd0;
      row_more  <= '0;
      info_push <= 1'b0;
    end else begin
      info_push <= beat_take && beat_row_end;
      if (beat_take && beat_coord) begin
        row_mask            <= mask_now;
        row_mask[beat_part] <= 1'b1;
        row_more            <= more_now;
        if (to_memory) begin
          row_more[beat_part] <= more_now[beat_part] + 9'd1;
        end
      end else if (info_push) begin
        row_mask <= 4'd0;
        row_more <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take && first_of_stripe) begin
      row_key[beat_part] <= beat[4:0];
    end
    if (beat_take) begin
      info_tile_end_q <= beat[8];
    end
  end

  // Summary FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_wr   <= '0;
      info_rd   <= '0;
      info_used <= '0;
    end else begin
      if (info_push) begin
        info_wr <= info_wr + 1'b1;
      end
      if (info_pop) begin
        info_rd <= info_rd + 1'b1;
      end
      info_used <= info_used + (INFO_PTR_W + 1)'(info_push) - (INFO_PTR_W + 1)'(info_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (info_push) begin
      info_entry[info_wr] <= {info_tile_end_q, row_mask, row_more, row_key};
    end
  end

  assign info_valid = (info_used != '0);
  assign {info_tile_end, info_mask, info_more, info_key} = info_entry[info_rd];

  // --------------------------------------------------------------------------
  // Memory FIFO
  // --------------------------------------------------------------------------

  localparam int QCOUNT_W = $clog2(QUEUE_DEPTH) + 1;

  logic [8:0] mem_wr_ptr;
  logic [8:0] mem_rd_ptr;
  logic [8:0] mem_count;
  logic       queue_room;
  logic       read_stage1;
  logic       read_stage2;
  logic [6:0] read_key;
  logic       mem_read;
  logic       mem_write;
  logic       bypass;

  logic [3:0][QCOUNT_W-1:0] queue_count;

  // Room in every queue for the keys in the read pipeline and one more
  always_comb begin
    queue_room = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (queue_count[p] > QCOUNT_W'(QUEUE_DEPTH - 3)) begin
        queue_room = 1'b0;
      end
    end
  end

  // Reads win over writes. A key bypasses the memory only when nothing older
  // is in it or on its way out.
  assign mem_read   = (mem_count != 9'd0) && queue_room;
  assign bypass     = (mem_count == 9'd0) && !read_stage1 && !read_stage2 && queue_room;
  assign mem_write  = !bypass && !mem_read && (mem_count != 9'd256);
  assign path_ready = bypass || mem_write;

  assign cmem_ce    = mem_read || (mem_write && beat_take && to_memory);
  assign cmem_we    = mem_write && beat_take && to_memory;
  assign cmem_addr  = mem_read ? mem_rd_ptr[7:0] : mem_wr_ptr[7:0];
  assign cmem_wdata = {57'd0, beat[6:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wr_ptr  <= 9'd0;
      mem_rd_ptr  <= 9'd0;
      mem_count   <= 9'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      if (cmem_we) begin
        mem_wr_ptr <= mem_wr_ptr + 9'd1;
      end
      if (mem_read) begin
        mem_rd_ptr <= mem_rd_ptr + 9'd1;
      end
      mem_count   <= mem_count + {8'd0, cmem_we} - {8'd0, mem_read};
      read_stage1 <= mem_read;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage1) begin
      read_key <= cmem_rdata[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stripe queues
  // --------------------------------------------------------------------------

  logic       sort_valid;
  logic [6:0] sort_key;

  assign sort_valid = read_stage2 || (bypass && beat_take && to_memory);
  assign sort_key   = read_stage2 ? read_key : beat[6:0];

  for (genvar p = 0; p < 4; p++) begin : g_queue
    coord_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (sort_valid && (sort_key[6:5] == 2'(p))),
      .push_key   (sort_key[4:0]),
      .pop        (queue_pop[p]),
      .head       (queue_head[p]),
      .head_valid (queue_head_valid[p]),
      .count      (queue_count[p])
    );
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

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) info_pop |-> info_valid)
    else $error("coord_in: row summary popped while empty");
`endif

endmodule
