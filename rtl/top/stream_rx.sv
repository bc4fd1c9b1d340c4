// ============================================================================
// stream_rx.sv : registered valid/ready receiver with small FIFO
// ============================================================================

module stream_rx #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int PTR_W  = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int SLICES = (WIDTH + 31) / 32;

  logic [DEPTH-1:0][WIDTH-1:0]  entry;
  logic [PTR_W-1:0]             wr_ptr;
  logic [SLICES-1:0][PTR_W-1:0] rd_sel;
  logic [PTR_W:0]               count;
  logic [PTR_W:0]               count_next;
  logic                         push;
  logic                         pop;

  assign push       = in_valid & in_ready;
  assign pop        = out_pop & out_valid;
  assign count_next = count + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop};
  assign out_valid  = (count != '0);

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr   <= '0;
      count    <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      count    <= count_next;
      in_ready <= (count_next < DEPTH[PTR_W:0]);
    end
  end

  // Read select
  // The read pointer is kept once for every 32 bits of the word, because a
  // single flop driving the whole read mux was too slow to reach the ring
  // memory inputs behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sel <= '0;
    end else if (pop) begin
      for (int c = 0; c < SLICES; c++) begin
        rd_sel[c] <= rd_sel[c] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      out_data[b] = entry[rd_sel[b/32]][b];
    end
  end

  // Port data straight into the entries
  // The free entry under wr_ptr loads the port whenever ready is high, so
  // in_valid steers only the pointers and never the wide data enables.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[wr_ptr] <= in_data;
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

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) out_pop |-> out_valid)
    else $error("stream_rx: pop of an empty FIFO");
`endif

endmodule
