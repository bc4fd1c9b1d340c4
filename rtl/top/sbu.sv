// ============================================================================
// sbu.sv : sparse-attention backward-score unit, top level
// ============================================================================

module sbu
  import sbu_pkg::LANES;
(
  // Clock and resets
  input  logic         clk,
  // The divider samples rst_n on clk while the reset synchronizer clears on
  // it, both on purpose.
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic         axi_rst_n,

  // Row stream
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,

  // Tile stream
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [255:0] tile_data,

  // Coordinate stream
  input  logic         coord_valid,
  output logic         coord_ready,
  input  logic [63:0]  coord_data,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_kind,
  output logic [15:0]  res_index,
  output logic [2:0]   res_word,
  output logic         res_last,

  // AXI4-Lite
  output logic         axi_clk_out,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [7:0]   axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // Scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  localparam int RES_DEPTH = 4;

  // ==========================================================================
  // Clocks, resets and test control
  // ==========================================================================

  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_sync_n;
  logic axi_gate_n;
  logic axi_req_gate_n;
  logic test_mode;
  logic bist_running;
  logic datapath_rst_n;
  logic west_rst_n;
  logic east_rst_n;

  clk_div u_clk_div (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  rst_sync u_rst_sync (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .axi_rst_sync_n (axi_rst_sync_n),
    .axi_gate_n     (axi_gate_n),
    .axi_req_gate_n (axi_req_gate_n),
    .west_rst_n     (west_rst_n),
    .east_rst_n     (east_rst_n)
  );

  // The datapath is held in reset while BIST owns the memories, so every
  // stream is stalled and the unit waits for a first tile afterwards.
  always_ff @(posedge clk) begin
    datapath_rst_n <= core_rst_n && !bist_running;
  end

  // Port gating
  // The handshakes are also gated by a synchronizer output, because rst_n
  // asserts between clock edges and the registered datapath reset follows a
  // cycle later. Whatever the logic takes in that cycle is cleared by the
  // datapath reset. Each edge has its own synchronizer and its own copy of
  // the BIST run flag, so the gating stays next to the ports.
  //
  // The side synchronizers can release one cycle before or after the core
  // one when rst_n rises close to a clock edge. That is harmless, because
  // the readies and res_valid come from registers that the datapath reset
  // holds low until a cycle after the core release. The run flag copies lag
  // by one cycle, so a port can still complete a transfer in the first cycle
  // of a BIST run, and the datapath reset then drops it with the other work.
  logic west_running;
  logic east_running;
  logic west_enable;
  logic east_enable;
  logic row_ready_int;
  logic tile_ready_int;
  logic coord_ready_int;
  logic res_valid_int;

  always_ff @(posedge clk) begin
    west_running <= bist_running;
    east_running <= bist_running;
  end

  assign west_enable = west_rst_n && !west_running;
  assign east_enable = east_rst_n && !east_running;
  assign row_ready   = row_ready_int && west_enable;
  assign tile_ready  = tile_ready_int && west_enable;
  assign coord_ready = coord_ready_int && west_enable;
  assign res_valid   = res_valid_int && east_enable;

  // Chains are stitched in the layout.
  assign scan_out = 32'd0;

  // ==========================================================================
  // Registers, TAP and BIST
  // ==========================================================================

  logic [31:0] scale;
  logic        bist_start_axi;
  logic        bist_start_tgl;
  logic [31:0] bist_status;
  logic [31:0] status;
  logic [31:0] coord_count;
  logic [31:0] row_count;
  logic [31:0] tile_count;
  logic        tile_loaded;
  logic        switching;

  assign status = {29'd0, bist_running, switching, tile_loaded};

  axi_regs u_axi_regs (
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_sync_n),
    .axi_gate_n     (axi_gate_n),
    .axi_req_gate_n (axi_req_gate_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scale       (scale),
    .bist_start  (bist_start_axi),
    .status      (status),
    .bist_status (bist_status),
    .coord_count (coord_count),
    .row_count   (row_count),
    .tile_count  (tile_count)
  );

  tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .bist_start_tgl (bist_start_tgl),
    .bist_status    (bist_status)
  );

  logic         bist_en;
  logic         part_start;
  logic [3:0]   part_done;
  logic [3:0]   part_fail;
  logic [15:0]  part_fail_macro;
  logic [31:0]  part_fail_addr;
  logic [7:0]   mem_ce;
  logic [7:0]   mem_we;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [127:0] qmem_rdata;
  logic [127:0] domem_rdata;
  logic [63:0]  lsemem_rdata;
  logic [63:0]  cmem_rdata;
  logic [3:0][255:0] acc_rdata;

  bist_top u_bist_top (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start_axi       (bist_start_axi),
    .start_tck_tgl   (bist_start_tgl),
    .bist_en         (bist_en),
    .running         (bist_running),
    .part_start      (part_start),
    .part_done       (part_done),
    .part_fail       (part_fail),
    .part_fail_macro (part_fail_macro),
    .part_fail_addr  (part_fail_addr),
    .bist_status     (bist_status),
    .mem_ce          (mem_ce),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .rd_q            (qmem_rdata),
    .rd_do           (domem_rdata),
    .rd_lse          (lsemem_rdata),
    .rd_coord        (cmem_rdata),
    .rd_acc0         (acc_rdata[0]),
    .rd_acc1         (acc_rdata[1]),
    .rd_acc2         (acc_rdata[2]),
    .rd_acc3         (acc_rdata[3])
  );

  // ==========================================================================
  // Row input and ring
  // ==========================================================================

  logic         ring_read;
  logic [7:0]   ring_raddr;
  logic         ring_release;
  logic [5:0]   rows_complete;
  logic         qmem_ce;
  logic         qmem_we;
  logic [7:0]   qmem_addr;
  logic [127:0] qmem_wdata;
  logic         domem_ce;
  logic         domem_we;
  logic [7:0]   domem_addr;
  logic [127:0] domem_wdata;
  logic         lsemem_re;
  logic [5:0]   lsemem_raddr;
  logic         lsemem_we;
  logic [5:0]   lsemem_waddr;
  logic [63:0]  lsemem_wdata;

  row_in #(
    .LANES (LANES)
  ) u_row_in (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .row_valid     (row_valid),
    .row_ready     (row_ready_int),
    .row_data      (row_data),
    .ring_read     (ring_read),
    .ring_raddr    (ring_raddr),
    .ring_release  (ring_release),
    .rows_complete (rows_complete),
    .qmem_ce       (qmem_ce),
    .qmem_we       (qmem_we),
    .qmem_addr     (qmem_addr),
    .qmem_wdata    (qmem_wdata),
    .domem_ce      (domem_ce),
    .domem_we      (domem_we),
    .domem_addr    (domem_addr),
    .domem_wdata   (domem_wdata),
    .lsemem_we     (lsemem_we),
    .lsemem_waddr  (lsemem_waddr),
    .lsemem_wdata  (lsemem_wdata)
  );

  sram_256x128 u_qmem (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (qmem_ce),
    .we         (qmem_we),
    .addr       (qmem_addr),
    .wdata      (qmem_wdata),
    .rdata      (qmem_rdata),
    .bist_ce    (mem_ce[0]),
    .bist_we    (mem_we[0]),
    .bist_addr  (mem_addr),
    .bist_wdata (mem_wdata[127:0])
  );

  sram_256x128 u_domem (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (domem_ce),
    .we         (domem_we),
    .addr       (domem_addr),
    .wdata      (domem_wdata),
    .rdata      (domem_rdata),
    .bist_ce    (mem_ce[1]),
    .bist_we    (mem_we[1]),
    .bist_addr  (mem_addr),
    .bist_wdata (mem_wdata[127:0])
  );

  rf_64x64 u_lsemem (
    .clk        (clk),
    .bist_en    (bist_en),
    .re         (lsemem_re),
    .raddr      (lsemem_raddr),
    .rdata      (lsemem_rdata),
    .we         (lsemem_we),
    .waddr      (lsemem_waddr),
    .wdata      (lsemem_wdata),
    .bist_re    (mem_ce[2]),
    .bist_raddr (mem_addr[5:0]),
    .bist_we    (mem_we[2]),
    .bist_waddr (mem_addr[5:0]),
    .bist_wdata (mem_wdata[63:0])
  );

  // ==========================================================================
  // Tile input
  // ==========================================================================

  logic         load_enable;
  logic         load_done;
  logic         kv_valid;
  logic         kv_sel;
  logic [6:0]   kv_addr;
  logic [1:0]   kv_part;
  logic [255:0] kv_data;

  tile_in u_tile_in (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready_int),
    .tile_data   (tile_data),
    .load_enable (load_enable),
    .load_done   (load_done),
    .kv_valid    (kv_valid),
    .kv_sel      (kv_sel),
    .kv_addr     (kv_addr),
    .kv_part     (kv_part),
    .kv_data     (kv_data)
  );

  // ==========================================================================
  // Coordinate input
  // ==========================================================================

  logic            cmem_ce;
  logic            cmem_we;
  logic [7:0]      cmem_addr;
  logic [63:0]     cmem_wdata;
  logic            info_valid;
  logic            info_tile_end;
  logic [3:0]      info_mask;
  logic [3:0][8:0] info_more;
  logic [3:0][4:0] info_key;
  logic            info_pop;
  logic [3:0][4:0] queue_head;
  logic [3:0]      queue_head_valid;
  logic [3:0]      queue_pop;

  coord_in u_coord_in (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .coord_valid        (coord_valid),
    .coord_ready        (coord_ready_int),
    .coord_data         (coord_data),
    .cmem_ce            (cmem_ce),
    .cmem_we            (cmem_we),
    .cmem_addr          (cmem_addr),
    .cmem_wdata         (cmem_wdata),
    .cmem_rdata         (cmem_rdata),
    .info_valid         (info_valid),
    .info_tile_end      (info_tile_end),
    .info_mask          (info_mask),
    .info_more          (info_more),
    .info_key           (info_key),
    .info_pop           (info_pop),
    .queue_head         (queue_head),
    .queue_head_valid   (queue_head_valid),
    .queue_pop          (queue_pop)
  );

  sram_256x64 u_coordmem (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (cmem_ce),
    .we         (cmem_we),
    .addr       (cmem_addr),
    .wdata      (cmem_wdata),
    .rdata      (cmem_rdata),
    .bist_ce    (mem_ce[3]),
    .bist_we    (mem_we[3]),
    .bist_addr  (mem_addr),
    .bist_wdata (mem_wdata[63:0])
  );

  // ==========================================================================
  // Slot scheduler
  // ==========================================================================

  logic              record_sent;
  logic              dk_read;
  logic              row_retire;
  logic [11:0]       row_coords;
  logic              tile_start;
  logic              slot;
  logic              slot_first;
  logic              slot_last;
  logic [2:0]        slot_row;
  logic [31:0]       slot_lse;
  logic [31:0]       slot_dd;
  logic [31:0]       slot_scale;
  logic [255:0]      slot_data;
  logic [4:0]        rd_key;
  logic [2:0]        rd_word;
  logic              tile;
  logic [3:0]        slot_valid;
  logic [3:0][4:0]   slot_key;
  logic [3:0]        slot_any;
  logic [3:0]        slot_rd;

  slot_sched #(
    .LANES (LANES)
  ) u_slot_sched (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .info_valid         (info_valid),
    .info_tile_end      (info_tile_end),
    .info_mask          (info_mask),
    .info_more          (info_more),
    .info_key           (info_key),
    .info_pop           (info_pop),
    .queue_head         (queue_head),
    .queue_head_valid   (queue_head_valid),
    .queue_pop          (queue_pop),
    .rows_complete      (rows_complete),
    .ring_read          (ring_read),
    .ring_raddr         (ring_raddr),
    .ring_release       (ring_release),
    .q_rdata            (qmem_rdata),
    .do_rdata           (domem_rdata),
    .lse_re             (lsemem_re),
    .lse_raddr          (lsemem_raddr),
    .lse_rdata          (lsemem_rdata),
    .load_enable        (load_enable),
    .load_done          (load_done),
    .record_sent        (record_sent),
    .dk_read            (dk_read),
    .row_retire         (row_retire),
    .row_coords         (row_coords),
    .tile_start         (tile_start),
    .scale_in           (scale),
    .bc_slot            (slot),
    .bc_first           (slot_first),
    .bc_last            (slot_last),
    .bc_row             (slot_row),
    .bc_lse             (slot_lse),
    .bc_dd              (slot_dd),
    .bc_scale           (slot_scale),
    .bc_data            (slot_data),
    .bc_rd_key          (rd_key),
    .bc_rd_word         (rd_word),
    .bc_tile            (tile),
    .cd_valid           (slot_valid),
    .cd_key             (slot_key),
    .cd_any             (slot_any),
    .cd_rd              (slot_rd),
    .tile_loaded        (tile_loaded),
    .switching          (switching),
    .tile_count         (tile_count)
  );

  // ==========================================================================
  // Broadcast to the partitions
  // ==========================================================================

  logic [3:0]        bc_slot;
  logic [3:0]        bc_first;
  logic [3:0]        bc_last;
  logic [3:0][2:0]   bc_row;
  logic [3:0][31:0]  bc_lse;
  logic [3:0][31:0]  bc_dd;
  logic [3:0][31:0]  bc_scale;
  logic [3:0][255:0] bc_data;
  logic [3:0]        bc_kv_sel;
  logic [3:0][6:0]   bc_kv_addr;
  logic [3:0][4:0]   bc_rd_key;
  logic [3:0][2:0]   bc_rd_word;
  logic [3:0]        bc_tile;
  logic [3:0]        cd_valid;
  logic [3:0][4:0]   cd_key;
  logic [3:0]        cd_any;
  logic [3:0]        cd_kv_we;
  logic [3:0]        cd_rd;

  bcast u_bcast (
    .clk        (clk),
    .rst_n      (datapath_rst_n),
    .slot       (slot),
    .first      (slot_first),
    .last       (slot_last),
    .row        (slot_row),
    .lse        (slot_lse),
    .dd         (slot_dd),
    .scale      (slot_scale),
    .slot_data  (slot_data),
    .rd_key     (rd_key),
    .rd_word    (rd_word),
    .tile       (tile),
    .valid      (slot_valid),
    .key        (slot_key),
    .any        (slot_any),
    .rd         (slot_rd),
    .kv_valid   (kv_valid),
    .kv_sel     (kv_sel),
    .kv_addr    (kv_addr),
    .kv_part    (kv_part),
    .kv_data    (kv_data),
    .bc_slot    (bc_slot),
    .bc_first   (bc_first),
    .bc_last    (bc_last),
    .bc_row     (bc_row),
    .bc_lse     (bc_lse),
    .bc_dd      (bc_dd),
    .bc_scale   (bc_scale),
    .bc_data    (bc_data),
    .bc_kv_sel  (bc_kv_sel),
    .bc_kv_addr (bc_kv_addr),
    .bc_rd_key  (bc_rd_key),
    .bc_rd_word (bc_rd_word),
    .bc_tile    (bc_tile),
    .cd_valid   (cd_valid),
    .cd_key     (cd_key),
    .cd_any     (cd_any),
    .cd_kv_we   (cd_kv_we),
    .cd_rd      (cd_rd)
  );

  logic [3:0]       part_rst_n;
  logic [3:0]       part_bist_en;
  logic [3:0]       part_bist_start;
  logic [3:0]       part_bist_done;
  logic [3:0]       part_bist_fail;
  logic [3:0][3:0]  part_bist_fail_macro;
  logic [3:0][7:0]  part_bist_fail_addr;

  part_link u_part_link (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bist_en         (bist_en),
    .bist_start      (part_start),
    .part_done       (part_done),
    .part_fail       (part_fail),
    .part_fail_macro (part_fail_macro),
    .part_fail_addr  (part_fail_addr),
    .part_rst_n      (part_rst_n),
    .part_bist_en    (part_bist_en),
    .part_bist_start (part_bist_start),
    .bist_done       (part_bist_done),
    .bist_fail       (part_bist_fail),
    .bist_fail_macro (part_bist_fail_macro),
    .bist_fail_addr  (part_bist_fail_addr)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0]        pq_valid;
  logic [3:0]        pq_kind;
  logic [3:0][255:0] pq_data;

  // The partition chains are joined to the top segments in the layout.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][7:0]   part_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  sbu_part u_part0 (
    .clk             (clk),
    .rst_n           (part_rst_n[0]),
    .bc_slot         (bc_slot[0]),
    .bc_first        (bc_first[0]),
    .bc_last         (bc_last[0]),
    .bc_row          (bc_row[0]),
    .bc_lse          (bc_lse[0]),
    .bc_dd           (bc_dd[0]),
    .bc_scale        (bc_scale[0]),
    .bc_data         (bc_data[0]),
    .bc_kv_sel       (bc_kv_sel[0]),
    .bc_kv_addr      (bc_kv_addr[0]),
    .bc_rd_key       (bc_rd_key[0]),
    .bc_rd_word      (bc_rd_word[0]),
    .bc_tile         (bc_tile[0]),
    .cd_valid        (cd_valid[0]),
    .cd_key          (cd_key[0]),
    .cd_any          (cd_any[0]),
    .cd_kv_we        (cd_kv_we[0]),
    .cd_rd           (cd_rd[0]),
    .bist_en         (part_bist_en[0]),
    .bist_start      (part_bist_start[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .pq_valid        (pq_valid[0]),
    .pq_kind         (pq_kind[0]),
    .pq_data         (pq_data[0]),
    .bist_done       (part_bist_done[0]),
    .bist_fail       (part_bist_fail[0]),
    .bist_fail_macro (part_bist_fail_macro[0]),
    .bist_fail_addr  (part_bist_fail_addr[0]),
    .scan_out        (part_scan_out[0])
  );

  sbu_part u_part1 (
    .clk             (clk),
    .rst_n           (part_rst_n[1]),
    .bc_slot         (bc_slot[1]),
    .bc_first        (bc_first[1]),
    .bc_last         (bc_last[1]),
    .bc_row          (bc_row[1]),
    .bc_lse          (bc_lse[1]),
    .bc_dd           (bc_dd[1]),
    .bc_scale        (bc_scale[1]),
    .bc_data         (bc_data[1]),
    .bc_kv_sel       (bc_kv_sel[1]),
    .bc_kv_addr      (bc_kv_addr[1]),
    .bc_rd_key       (bc_rd_key[1]),
    .bc_rd_word      (bc_rd_word[1]),
    .bc_tile         (bc_tile[1]),
    .cd_valid        (cd_valid[1]),
    .cd_key          (cd_key[1]),
    .cd_any          (cd_any[1]),
    .cd_kv_we        (cd_kv_we[1]),
    .cd_rd           (cd_rd[1]),
    .bist_en         (part_bist_en[1]),
    .bist_start      (part_bist_start[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .pq_valid        (pq_valid[1]),
    .pq_kind         (pq_kind[1]),
    .pq_data         (pq_data[1]),
    .bist_done       (part_bist_done[1]),
    .bist_fail       (part_bist_fail[1]),
    .bist_fail_macro (part_bist_fail_macro[1]),
    .bist_fail_addr  (part_bist_fail_addr[1]),
    .scan_out        (part_scan_out[1])
  );

  sbu_part u_part2 (
    .clk             (clk),
    .rst_n           (part_rst_n[2]),
    .bc_slot         (bc_slot[2]),
    .bc_first        (bc_first[2]),
    .bc_last         (bc_last[2]),
    .bc_row          (bc_row[2]),
    .bc_lse          (bc_lse[2]),
    .bc_dd           (bc_dd[2]),
    .bc_scale        (bc_scale[2]),
    .bc_data         (bc_data[2]),
    .bc_kv_sel       (bc_kv_sel[2]),
    .bc_kv_addr      (bc_kv_addr[2]),
    .bc_rd_key       (bc_rd_key[2]),
    .bc_rd_word      (bc_rd_word[2]),
    .bc_tile         (bc_tile[2]),
    .cd_valid        (cd_valid[2]),
    .cd_key          (cd_key[2]),
    .cd_any          (cd_any[2]),
    .cd_kv_we        (cd_kv_we[2]),
    .cd_rd           (cd_rd[2]),
    .bist_en         (part_bist_en[2]),
    .bist_start      (part_bist_start[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .pq_valid        (pq_valid[2]),
    .pq_kind         (pq_kind[2]),
    .pq_data         (pq_data[2]),
    .bist_done       (part_bist_done[2]),
    .bist_fail       (part_bist_fail[2]),
    .bist_fail_macro (part_bist_fail_macro[2]),
    .bist_fail_addr  (part_bist_fail_addr[2]),
    .scan_out        (part_scan_out[2])
  );

  sbu_part u_part3 (
    .clk             (clk),
    .rst_n           (part_rst_n[3]),
    .bc_slot         (bc_slot[3]),
    .bc_first        (bc_first[3]),
    .bc_last         (bc_last[3]),
    .bc_row          (bc_row[3]),
    .bc_lse          (bc_lse[3]),
    .bc_dd           (bc_dd[3]),
    .bc_scale        (bc_scale[3]),
    .bc_data         (bc_data[3]),
    .bc_kv_sel       (bc_kv_sel[3]),
    .bc_kv_addr      (bc_kv_addr[3]),
    .bc_rd_key       (bc_rd_key[3]),
    .bc_rd_word      (bc_rd_word[3]),
    .bc_tile         (bc_tile[3]),
    .cd_valid        (cd_valid[3]),
    .cd_key          (cd_key[3]),
    .cd_any          (cd_any[3]),
    .cd_kv_we        (cd_kv_we[3]),
    .cd_rd           (cd_rd[3]),
    .bist_en         (part_bist_en[3]),
    .bist_start      (part_bist_start[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .pq_valid        (pq_valid[3]),
    .pq_kind         (pq_kind[3]),
    .pq_data         (pq_data[3]),
    .bist_done       (part_bist_done[3]),
    .bist_fail       (part_bist_fail[3]),
    .bist_fail_macro (part_bist_fail_macro[3]),
    .bist_fail_addr  (part_bist_fail_addr[3]),
    .scan_out        (part_scan_out[3])
  );

  // ==========================================================================
  // dQ sum and results
  // ==========================================================================

  logic [2:0]   res_count;
  logic         push_valid;
  logic         push_kind;
  logic [255:0] push_data;

  dq_acc #(
    .LANES     (LANES),
    .RES_DEPTH (RES_DEPTH)
  ) u_dq_acc (
    .clk        (clk),
    .rst_n      (datapath_rst_n),
    .pq_valid   (pq_valid),
    .pq_kind    (pq_kind),
    .pq_data    (pq_data),
    .res_count  (res_count),
    .push_valid (push_valid),
    .push_kind  (push_kind),
    .push_data  (push_data),
    .dk_read    (dk_read),
    .bist_en    (bist_en),
    .bist_ce    (mem_ce[7:4]),
    .bist_we    (mem_we[7:4]),
    .bist_addr  (mem_addr[5:0]),
    .bist_wdata (mem_wdata),
    .bank_rdata (acc_rdata)
  );

  res_out #(
    .RES_DEPTH (RES_DEPTH)
  ) u_res_out (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .push_valid  (push_valid),
    .push_kind   (push_kind),
    .push_data   (push_data),
    .res_count   (res_count),
    .tile_start  (tile_start),
    .row_retire  (row_retire),
    .row_coords  (row_coords),
    .res_valid   (res_valid_int),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_kind    (res_kind),
    .res_index   (res_index),
    .res_word    (res_word),
    .res_last    (res_last),
    .record_sent (record_sent),
    .coord_count (coord_count),
    .row_count   (row_count)
  );

endmodule
