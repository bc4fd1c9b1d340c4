// ============================================================================
// delay_line.sv : clock-gated data delay line with valid
// ============================================================================

module delay_line #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             valid [DEPTH+1];
  logic [WIDTH-1:0] data  [DEPTH+1];
  logic             gclk  [DEPTH];

  assign valid[0]  = in_valid;
  assign data[0]   = in_data;
  assign out_valid = valid[DEPTH];
  assign out_data  = data[DEPTH];

  // Each stage is clocked only when the stage before it holds valid data, so
  // an idle slot leaves the whole line still.
  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    cell_clock_gate u_gate (
      .clk     (clk),
      .en      (valid[k]),
      .test_en (scan_en),
      .gclk    (gclk[k])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[k+1] <= 1'b0;
      end else begin
        valid[k+1] <= valid[k];
      end
    end

    logic [WIDTH-1:0] held;

    always_ff @(posedge gclk[k]) begin
      held <= data[k];
    end

    assign data[k+1] = held;
  end

endmodule
