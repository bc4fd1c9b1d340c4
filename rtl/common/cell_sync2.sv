// ============================================================================
// cell_sync2.sv : two-flop level synchronizer
// ============================================================================

module cell_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic meta;
  (* async_reg = "true" *) logic stable;

  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
