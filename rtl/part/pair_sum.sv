// ============================================================================
// pair_sum.sv : one tree level over a serial stream of sums
// ============================================================================

module pair_sum
  import sbu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [3:0] in_index,
  input  fp32_t      in_value,
  output logic       out_valid,
  output logic [3:0] out_index,
  output fp32_t      out_value
);

  // Even element
  fp32_t held;

  always_ff @(posedge clk) begin
    if (in_valid && !in_index[0]) begin
      held <= in_value;
    end
  end

  // Add on the odd element
  fp32_add u_add (
    .clk (clk),
    .a   (held),
    .b   (in_value),
    .y   (out_value)
  );

  delay_reg #(
    .WIDTH (1),
    .DEPTH (FP_ADD_LAT)
  ) u_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (in_valid && in_index[0]),
    .out   (out_valid)
  );

  delay_reg #(
    .WIDTH (4),
    .DEPTH (FP_ADD_LAT),
    .RESET (1'b0)
  ) u_index (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({1'b0, in_index[3:1]}),
    .out   (out_index)
  );

endmodule
