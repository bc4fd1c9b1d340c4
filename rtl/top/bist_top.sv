// ============================================================================
// bist_top.sv : top memory BIST engine and result collection
// ============================================================================

module bist_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_axi,
  input  logic         start_tck_tgl,
  output logic         bist_en,
  output logic         running,
  output logic         part_start,
  input  logic [3:0]   part_done,
  input  logic [3:0]   part_fail,
  input  logic [15:0]  part_fail_macro,
  input  logic [31:0]  part_fail_addr,
  output logic [31:0]  bist_status,
  output logic [7:0]   mem_ce,
  output logic [7:0]   mem_we,
  output logic [7:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [127:0] rd_q,
  input  logic [127:0] rd_do,
  input  logic [63:0]  rd_lse,
  input  logic [63:0]  rd_coord,
  input  logic [255:0] rd_acc0,
  input  logic [255:0] rd_acc1,
  input  logic [255:0] rd_acc2,
  input  logic [255:0] rd_acc3
);

  // ==========================================================================
  // Start requests
  // ==========================================================================

  logic axi_previous;
  logic tck_synced;
  logic tck_previous;
  logic request;

  cell_sync2 u_tck_sync (
    .clk (clk),
    .d   (start_tck_tgl),
    .q   (tck_synced)
  );

  // The previous values follow their inputs during reset, so a level that is
  // already high at reset release does not count as a request.
  always_ff @(posedge clk) begin
    axi_previous <= start_axi;
    tck_previous <= tck_synced;
  end

  // The TAP line is a one-tck pulse, so only its rising edge starts a run
  assign request = (start_axi && !axi_previous) || (tck_synced && !tck_previous);

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic       start_pulse;
  logic [4:0] seen_busy;
  logic [4:0] unit_done;
  logic       all_done;

  logic       top_done;
  logic       top_fail;
  logic [3:0] top_fail_macro;
  logic [7:0] top_fail_addr;

  // Every done flag is sticky from the last run and reaches this engine
  // through boundary registers, so a unit counts as finished only after its
  // done was seen low in this run.
  assign unit_done = {top_done, part_done};
  assign all_done  = &(seen_busy & unit_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      start_pulse <= 1'b0;
      seen_busy <= 5'd0;
    end else begin
      start_pulse <= request && !running;
      if (request && !running) begin
        running <= 1'b1;
        seen_busy <= 5'd0;
      end else if (running) begin
        seen_busy <= seen_busy | ~unit_done;
        if (all_done) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign bist_en    = running;
  assign part_start = start_pulse;

  // ==========================================================================
  // Top engine
  // ==========================================================================

  // Macro map
  // 0 q ring, 1 do ring (256x128) | 2 lse/D file (64x64, two-port)
  // 3 coordinate memory (256x64) | 4..7 dQ accumulator banks (64x256)
  localparam logic [7:0]  DEEP     = 8'b0000_1011;
  localparam logic [7:0]  TWO_PORT = 8'b0000_0100;
  localparam logic [15:0] WIDTH    = {2'd2, 2'd2, 2'd2, 2'd2, 2'd0, 2'd0, 2'd1, 2'd1};

  logic [8*256-1:0] rd_data;

  assign rd_data = {
    rd_acc3,
    rd_acc2,
    rd_acc1,
    rd_acc0,
    192'd0, rd_coord,
    192'd0, rd_lse,
    128'd0, rd_do,
    128'd0, rd_q
  };

  // The eight macros lie along the whole strip, so each one is compared
  // where it sits.
  march_engine #(
    .MACROS        (8),
    .DEEP          (DEEP),
    .TWO_PORT      (TWO_PORT),
    .WIDTH         (WIDTH),
    .LOCAL_COMPARE (1'b1)
  ) u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (running),
    .start      (start_pulse),
    .done       (top_done),
    .fail       (top_fail),
    .fail_macro (top_fail_macro),
    .fail_addr  (top_fail_addr),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .rd_data    (rd_data)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  logic       any_fail;
  logic [5:0] first_macro;
  logic [7:0] first_addr;

  // Lowest global macro number wins: partitions 0..3 (10p + m), then the top (40 + t)
  always_comb begin
    first_macro = 6'd40 + {2'd0, top_fail_macro};
    first_addr = top_fail_addr;
    for (int p = 3; p >= 0; p--) begin
      if (part_fail[p]) begin
        first_macro = 6'(10 * p) + {2'd0, part_fail_macro[4*p +: 4]};
        first_addr = part_fail_addr[8*p +: 8];
      end
    end
  end

  assign any_fail = top_fail || (|part_fail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_status <= 32'd0;
    end else if (request && !running) begin
      bist_status <= 32'd0;
    end else if (running && all_done) begin
      bist_status <= {8'd0, any_fail ? first_addr : 8'd0, 2'd0, any_fail ? first_macro : 6'd0, 6'd0, any_fail, 1'b1};
    end
  end

`ifndef SYNTHESIS
  // start_axi reaches start_pulse, running, seen_busy, bist_status and
  // axi_previous without a sampling register, so it must change only in a
  // time step with a rising clk edge. A change between edges lets those
  // registers take different values when it lands close to an edge.
  logic    reset_seen;
  realtime clk_rise;

  initial begin
    reset_seen = 1'b0;
    clk_rise   = 0.0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The edge time is set by a blocking assignment, so that a change of
  // start_axi later in the same time step already sees it.
  // verilator lint_off BLKSEQ
  always @(posedge clk) begin
    clk_rise = $realtime;
  end
  // verilator lint_on BLKSEQ

  always @(start_axi) begin
    if (reset_seen && rst_n) begin
      assert ($realtime == clk_rise)
        else $error("bist_top: start_axi changed between clk edges");
    end
  end
`endif

endmodule
