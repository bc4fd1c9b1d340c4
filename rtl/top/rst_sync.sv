// ============================================================================
// rst_sync.sv : core, port-side and AXI reset synchronizers
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic axi_rst_sync_n,
  output logic axi_gate_n,
  output logic axi_req_gate_n,
  output logic west_rst_n,
  output logic east_rst_n
);

  logic core_synced_n;
  logic west_synced_n;
  logic east_synced_n;
  logic axi_synced_n;
  logic axi_req_synced_n;

  cell_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_synced_n)
  );

  // Port gating copies
  // The stream ports sit on the west edge and the results on the east edge,
  // about 300 um apart, so each side closes its handshakes from its own
  // synchronizer. These two feed nothing else.
  cell_reset_sync u_west_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (west_synced_n)
  );

  cell_reset_sync u_east_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (east_synced_n)
  );

  cell_reset_sync u_axi_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_synced_n)
  );

  // Request gate
  // The AXI synchronizer's output clears between clock edges when axi_rst_n
  // falls. The BIST request into clk is gated with a copy of it that changes
  // only at clk edges, so every register of the BIST engine that samples the
  // request sees the same value.
  cell_sync2 u_axi_req_sync (
    .clk (clk),
    .d   (axi_synced_n),
    .q   (axi_req_synced_n)
  );

  // Scan bypass
  // In test_mode the raw ports drive the resets, so scan can control them
  assign core_rst_n     = test_mode ? rst_n : core_synced_n;
  assign axi_rst_sync_n = test_mode ? axi_rst_n : axi_synced_n;

  // The port gating copies are held released in test_mode. Driven from the
  // reset pins there, they made paths to the readies and valids that
  // the scan clock's input and output budgets of half a period each could
  // never meet (flat timing, shift and capture modes). The readies still come
  // from registers that core_rst_n clears.
  assign west_rst_n     = test_mode ? 1'b1 : west_synced_n;
  assign east_rst_n     = test_mode ? 1'b1 : east_synced_n;
  assign axi_gate_n     = test_mode ? 1'b1 : axi_synced_n;
  assign axi_req_gate_n = test_mode ? 1'b1 : axi_req_synced_n;

endmodule
