// ============================================================================
// kv_store.sv : key and value tile memories
// ============================================================================

module kv_store #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                check_en,
  input  logic                bist_en,

  // Phase 1 read
  input  logic                start,
  input  logic [4:0]          key,
  output logic                lanes_valid,
  output logic                lanes_start,
  output logic [16*LANES-1:0] k_lanes,
  output logic [16*LANES-1:0] v_lanes,

  // Tile load
  input  logic                kv_we,
  input  logic                kv_sel,
  input  logic [6:0]          kv_addr,
  input  logic [255:0]        kv_data,

  // BIST port, macro 0 K and 1 V
  input  logic [1:0]          bist_ce,
  input  logic [1:0]          bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [127:0]        bist_wdata,
  output logic [127:0]        k_rdata,
  output logic [127:0]        v_rdata
);

  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int CW          = $clog2(SLOT_CYCLES);
  localparam int LW          = 16 * LANES;

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  logic          active;
  logic [CW-1:0] cycle;
  logic [4:0]    read_key;
  logic          read;
  logic [2:0]    read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (cycle == CW'(SLOT_CYCLES - 1)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (start) begin
      cycle <= '0;
    end else if (active) begin
      cycle <= cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_key <= key;
    end
  end

  if (LANES == 8) begin : g_read_full
    assign read      = active;
    assign read_word = cycle;
  end else begin : g_read_half
    assign read      = active && !cycle[0];
    assign read_word = cycle[CW-1:1];
  end

  // ==========================================================================
  // Tile load
  // ==========================================================================

  // A beat is two words, written in consecutive cycles because the macros
  // have one port.
  logic         load_second;
  logic         load_sel;
  logic [6:0]   load_beat;
  logic         load;
  logic [7:0]   load_addr;
  logic [127:0] load_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_second <= 1'b0;
    end else begin
      load_second <= kv_we;
    end
  end

  always_ff @(posedge clk) begin
    if (kv_we) begin
      load_sel  <= kv_sel;
      load_beat <= kv_addr;
    end
  end

  // kv_data holds through the second cycle because the line is only clocked
  // by a new beat, and beats are at least four cycles apart.
  assign load      = kv_we || load_second;
  assign load_addr = kv_we ? {kv_addr, 1'b0} : {load_beat, 1'b1};
  assign load_data = kv_we ? kv_data[127:0] : kv_data[255:128];

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic       k_ce;
  logic       k_we;
  logic       v_ce;
  logic       v_we;
  logic       load_v;
  logic [7:0] addr;

  assign load_v = kv_we ? kv_sel : load_sel;
  assign k_we   = load && !load_v;
  assign v_we   = load && load_v;
  assign k_ce   = read || k_we;
  assign v_ce   = read || v_we;
  assign addr   = load ? load_addr : {read_key, read_word};

  sram_256x128 u_kmem (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (k_ce),
    .we         (k_we),
    .addr       (addr),
    .wdata      (load_data),
    .rdata      (k_rdata),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x128 u_vmem (
    .clk        (clk),
    .bist_en    (bist_en),
    .ce         (v_ce),
    .we         (v_we),
    .addr       (addr),
    .wdata      (load_data),
    .rdata      (v_rdata),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic          read_done;
  logic [1:0]    lane_valid;
  logic [CW-1:0] lane_cycle [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[0], active};
    end
  end

  always_ff @(posedge clk) begin
    lane_cycle[0] <= cycle;
    lane_cycle[1] <= lane_cycle[0];
  end

  assign lanes_valid = lane_valid[1];
  assign lanes_start = lane_valid[1] && (lane_cycle[1] == '0);

  // At four lanes the high half waits a cycle in its own flop, so the
  // products see no select behind the read flop.
  if (LANES == 8) begin : g_lanes_full
    always_ff @(posedge clk) begin
      if (read_done) begin
        k_lanes <= k_rdata;
        v_lanes <= v_rdata;
      end
    end
  end else begin : g_lanes_half
    logic [LW-1:0] k_high;
    logic [LW-1:0] v_high;

    always_ff @(posedge clk) begin
      if (read_done) begin
        k_high <= k_rdata[127:LW];
        v_high <= v_rdata[127:LW];
      end
    end

    always_ff @(posedge clk) begin
      k_lanes <= read_done ? k_rdata[LW-1:0] : k_high;
      v_lanes <= read_done ? v_rdata[LW-1:0] : v_high;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (check_en && !bist_en) begin
      assert (!(read && load))
        else $error("kv_store: tile load and phase 1 read in one cycle");
      assert (!(kv_we && load_second))
        else $error("kv_store: load beats closer than two cycles");
    end
  end

endmodule
