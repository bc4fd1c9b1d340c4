// ============================================================================
// slot_fifo.sv : per-slot record queue between pipeline points
// ============================================================================

module slot_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data
);

  // Rounded up to a power of two so the pointers wrap by themselves
  localparam int PW      = $clog2(DEPTH);
  localparam int ENTRIES = 1 << PW;

  logic [WIDTH-1:0] entry [ENTRIES];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (pop) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // Head flop
  // pop_data is the head as of the cycle before, so a pop must come two or
  // more cycles after the previous pop and after the push of its entry.
  // Slots are at least eight cycles apart, which keeps both far apart.
  always_ff @(posedge clk) begin
    pop_data <= entry[read_ptr];
  end

  // Checks
  logic popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (check_en) begin
      assert (!(pop && popped))
        else $error("slot_fifo: pops in consecutive cycles");
    end
  end

endmodule
