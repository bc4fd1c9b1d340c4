// ============================================================================
// coord_queue.sv : per-partition queue of local keys
// ============================================================================

module coord_queue #(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [4:0]             push_key,
  input  logic                   pop,
  output logic [4:0]             head,
  output logic                   head_valid,
  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][4:0] entry;
  logic [PTR_W-1:0]      wr_ptr;
  logic [PTR_W-1:0]      rd_ptr;

  assign head       = entry[rd_ptr];
  assign head_valid = (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      count <= count + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[wr_ptr] <= push_key;
    end
  end

`ifndef SYNTHESIS
  // The checks wait until the reset has been low at a clock edge, because
  // rst_n comes from a register that powers up undefined.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) push |-> (count < (PTR_W + 1)'(DEPTH)) || pop)
    else $error("coord_queue: push into a full queue");
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) pop |-> head_valid)
    else $error("coord_queue: pop of an empty queue");
`endif

endmodule
