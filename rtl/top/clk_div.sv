// ============================================================================
// clk_div.sv : AXI clock divider with test bypass
// ============================================================================

module clk_div (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic axi_clk
);

  logic rst_div_n;
  logic divided;

  // Plain two-flop synchronizer on both edges of rst_n, so the divider stops
  // and starts on clk edges and axi_clk never gives a short pulse.
  cell_sync2 u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_div_n)
  );

  // First rising edge of axi_clk on the third clk edge after rst_n rises
  always_ff @(posedge clk) begin
    if (!rst_div_n) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  cell_clock_mux u_bypass (
    .clk0    (divided),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (axi_clk)
  );

endmodule
