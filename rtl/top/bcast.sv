// ============================================================================
// bcast.sv : broadcast and coordinate register stages
// ============================================================================

module bcast (
  input  logic                   clk,
  input  logic                   rst_n,

  // Slot fields
  input  logic                   slot,
  input  logic                   first,
  input  logic                   last,
  input  logic [2:0]             row,
  input  logic [31:0]            lse,
  input  logic [31:0]            dd,
  input  logic [31:0]            scale,
  input  logic [255:0]           slot_data,
  input  logic [4:0]             rd_key,
  input  logic [2:0]             rd_word,
  input  logic                   tile,
  input  logic [3:0]             valid,
  input  logic [3:0][4:0]        key,
  input  logic [3:0]             any,
  input  logic [3:0]             rd,

  // K and V load beat
  input  logic                   kv_valid,
  input  logic                   kv_sel,
  input  logic [6:0]             kv_addr,
  input  logic [1:0]             kv_part,
  input  logic [255:0]           kv_data,

  // Partition side, one set per partition
  output logic [3:0]             bc_slot,
  output logic [3:0]             bc_first,
  output logic [3:0]             bc_last,
  output logic [3:0][2:0]        bc_row,
  output logic [3:0][31:0]       bc_lse,
  output logic [3:0][31:0]       bc_dd,
  output logic [3:0][31:0]       bc_scale,
  output logic [3:0][255:0]      bc_data,
  output logic [3:0]             bc_kv_sel,
  output logic [3:0][6:0]        bc_kv_addr,
  output logic [3:0][4:0]        bc_rd_key,
  output logic [3:0][2:0]        bc_rd_word,
  output logic [3:0]             bc_tile,
  output logic [3:0]             cd_valid,
  output logic [3:0][4:0]        cd_key,
  output logic [3:0]             cd_any,
  output logic [3:0]             cd_kv_we,
  output logic [3:0]             cd_rd
);

  // Shared fields: first, last, row, lse, dd, scale, data, kv_sel, kv_addr,
  // rd_key, rd_word
  localparam int SHARED_W = 1 + 1 + 3 + 32 + 32 + 32 + 256 + 1 + 7 + 5 + 3;

  logic [SHARED_W-1:0] shared_in;
  logic [3:0]          kv_we_in;

  assign shared_in = {first, last, row, lse, dd, scale, kv_valid ? kv_data : slot_data, kv_sel, kv_addr, rd_key, rd_word};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      kv_we_in[p] = kv_valid && (kv_part == 2'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Source and centre stages
  // --------------------------------------------------------------------------

  // The source stage sits at the west end of the strip next to the row
  // register, the centre stage at x = 258 um, one pair stage over each pair
  // of partitions (x = 130 um and 390 um) and the last stage under each
  // partition. No wire of the bus then runs much beyond 150 um, and every
  // partition sees the same depth of four registers.

  logic [SHARED_W-1:0] src_shared;
  logic                src_slot;
  logic                src_tile;
  logic [3:0]          src_valid;
  logic [3:0]          src_kv_we;
  logic [3:0]          src_rd;
  logic [3:0][4:0]     src_key;
  logic [3:0]          src_any;
  logic [SHARED_W-1:0] mid_shared;
  logic                mid_slot;
  logic                mid_tile;
  logic [3:0]          mid_valid;
  logic [3:0]          mid_kv_we;
  logic [3:0]          mid_rd;
  logic [3:0][4:0]     mid_key;
  logic [3:0]          mid_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_slot  <= 1'b0;
      src_tile  <= 1'b0;
      src_valid <= 4'd0;
      src_kv_we <= 4'd0;
      src_rd    <= 4'd0;
      mid_slot  <= 1'b0;
      mid_tile  <= 1'b0;
      mid_valid <= 4'd0;
      mid_kv_we <= 4'd0;
      mid_rd    <= 4'd0;
    end else begin
      src_slot  <= slot;
      src_tile  <= tile;
      src_valid <= valid;
      src_kv_we <= kv_we_in;
      src_rd    <= rd;
      mid_slot  <= src_slot;
      mid_tile  <= src_tile;
      mid_valid <= src_valid;
      mid_kv_we <= src_kv_we;
      mid_rd    <= src_rd;
    end
  end

  always_ff @(posedge clk) begin
    src_shared <= shared_in;
    src_key    <= key;
    src_any    <= any;
    mid_shared <= src_shared;
    mid_key    <= src_key;
    mid_any    <= src_any;
  end

  // --------------------------------------------------------------------------
  // Pair stages
  // --------------------------------------------------------------------------

  // Pair 0 feeds partitions 0 and 1, pair 1 feeds partitions 2 and 3. Each
  // carries the shared fields and the coordinate fields of its two partitions.
  logic [1:0][SHARED_W-1:0] pair_shared;
  logic [1:0]               pair_slot;
  logic [1:0]               pair_tile;
  logic [1:0][1:0]          pair_valid;
  logic [1:0][1:0]          pair_kv_we;
  logic [1:0][1:0]          pair_rd;
  logic [1:0][1:0][4:0]     pair_key;
  logic [1:0][1:0]          pair_any;

  for (genvar h = 0; h < 2; h++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_slot[h]  <= 1'b0;
        pair_tile[h]  <= 1'b0;
        pair_valid[h] <= 2'd0;
        pair_kv_we[h] <= 2'd0;
        pair_rd[h]    <= 2'd0;
      end else begin
        pair_slot[h]  <= mid_slot;
        pair_tile[h]  <= mid_tile;
        pair_valid[h] <= mid_valid[2*h +: 2];
        pair_kv_we[h] <= mid_kv_we[2*h +: 2];
        pair_rd[h]    <= mid_rd[2*h +: 2];
      end
    end

    always_ff @(posedge clk) begin
      pair_shared[h] <= mid_shared;
      pair_key[h]    <= mid_key[2*h +: 2];
      pair_any[h]    <= mid_any[2*h +: 2];
    end
  end

  // --------------------------------------------------------------------------
  // Stage under each partition
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [SHARED_W-1:0] part_shared;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bc_slot[p]  <= 1'b0;
        bc_tile[p]  <= 1'b0;
        cd_valid[p] <= 1'b0;
        cd_kv_we[p] <= 1'b0;
        cd_rd[p]    <= 1'b0;
      end else begin
        bc_slot[p]  <= pair_slot[p/2];
        bc_tile[p]  <= pair_tile[p/2];
        cd_valid[p] <= pair_valid[p/2][p%2];
        cd_kv_we[p] <= pair_kv_we[p/2][p%2];
        cd_rd[p]    <= pair_rd[p/2][p%2];
      end
    end

    always_ff @(posedge clk) begin
      part_shared <= pair_shared[p/2];
      cd_key[p]   <= pair_key[p/2][p%2];
      cd_any[p]   <= pair_any[p/2][p%2];
    end

    assign {bc_first[p], bc_last[p], bc_row[p], bc_lse[p], bc_dd[p], bc_scale[p], bc_data[p], bc_kv_sel[p], bc_kv_addr[p], bc_rd_key[p], bc_rd_word[p]} = part_shared;
  end

endmodule
