// ============================================================================
// cell_clock_mux.sv : static clock select from kit cells
// ============================================================================

module cell_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The ASAP7 libraries carry no two-input mux, so an AO22 with an inverted
  // select stands in. sel must be static while either clock runs, because the
  // cell does nothing to avoid a glitch on a change.
  (* keep, dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  (* keep, dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
