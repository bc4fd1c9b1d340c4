// ============================================================================
// delay_reg.sv : fixed shift register for control and small fields
// ============================================================================

module delay_reg #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [DEPTH+1];

  assign stage[0] = in;
  assign out      = stage[DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    if (RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage[k+1] <= '0;
        end else begin
          stage[k+1] <= stage[k];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        stage[k+1] <= stage[k];
      end
    end
  end

endmodule
