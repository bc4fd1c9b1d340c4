// ============================================================================
// part_link.sv : partition reset and BIST boundary registers
// ============================================================================

module part_link (
  input  logic             clk,
  input  logic             rst_n,

  // BIST engine side
  input  logic             bist_en,
  input  logic             bist_start,
  output logic [3:0]       part_done,
  output logic [3:0]       part_fail,
  output logic [15:0]      part_fail_macro,
  output logic [31:0]      part_fail_addr,

  // Partition side
  output logic [3:0]       part_rst_n,
  output logic [3:0]       part_bist_en,
  output logic [3:0]       part_bist_start,
  input  logic [3:0]       bist_done,
  input  logic [3:0]       bist_fail,
  input  logic [3:0][3:0]  bist_fail_macro,
  input  logic [3:0][7:0]  bist_fail_addr
);

  // Centre stage
  logic mid_rst_n;
  logic mid_bist_en;
  logic mid_bist_start;

  always_ff @(posedge clk) begin
    mid_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_bist_en    <= 1'b0;
      mid_bist_start <= 1'b0;
    end else begin
      mid_bist_en    <= bist_en;
      mid_bist_start <= bist_start;
    end
  end

  // Stage under each partition
  // The reset flops carry the reset itself and so have no reset of their own.
  for (genvar p = 0; p < 4; p++) begin : g_part
    always_ff @(posedge clk) begin
      part_rst_n[p] <= mid_rst_n;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_bist_en[p]    <= 1'b0;
        part_bist_start[p] <= 1'b0;
        part_done[p]       <= 1'b0;
        part_fail[p]       <= 1'b0;
      end else begin
        part_bist_en[p]    <= mid_bist_en;
        part_bist_start[p] <= mid_bist_start;
        part_done[p]       <= bist_done[p];
        part_fail[p]       <= bist_fail[p];
      end
    end

    always_ff @(posedge clk) begin
      part_fail_macro[4*p +: 4] <= bist_fail_macro[p];
      part_fail_addr[8*p +: 8]  <= bist_fail_addr[p];
    end
  end

endmodule
