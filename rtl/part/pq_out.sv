// ============================================================================
// pq_out.sv : partition output registers
// ============================================================================

module pq_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_en,
  input  logic         bist_en,

  // Words to the top
  input  logic         partial_valid,
  input  logic [255:0] partial_data,
  input  logic         dk_valid,
  input  logic [255:0] dk_data,

  // BIST result
  input  logic         done,
  input  logic         fail,
  input  logic [3:0]   fail_macro,
  input  logic [7:0]   fail_addr,

  // Partition ports
  output logic         pq_valid,
  output logic         pq_kind,
  output logic [255:0] pq_data,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [3:0]   bist_fail_macro,
  output logic [7:0]   bist_fail_addr
);

  // Result words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_valid <= 1'b0;
      pq_kind  <= 1'b0;
    end else begin
      pq_valid <= partial_valid || dk_valid;
      pq_kind  <= dk_valid;
    end
  end

  always_ff @(posedge clk) begin
    pq_data <= dk_valid ? dk_data : partial_data;
  end

  // BIST result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done       <= 1'b0;
      bist_fail       <= 1'b0;
      bist_fail_macro <= '0;
      bist_fail_addr  <= '0;
    end else begin
      bist_done       <= done;
      bist_fail       <= fail;
      bist_fail_macro <= fail_macro;
      bist_fail_addr  <= fail_addr;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (check_en && !bist_en) begin
      assert (!(partial_valid && dk_valid))
        else $error("pq_out: partial and dK word in one cycle");
    end
  end

endmodule
