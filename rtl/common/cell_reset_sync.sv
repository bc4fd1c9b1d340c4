// ============================================================================
// cell_reset_sync.sv : reset synchronizer, async assert, sync release
// ============================================================================

module cell_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  (* async_reg = "true" *) logic meta;
  (* async_reg = "true" *) logic stable;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_out_n = stable;

endmodule
