// Scan gate check case: of three partition scan inputs, one is gated by
// scan_en through a buffer, one by test_mode, and one is not gated
module sbu (scan_en, test_mode, scan_in, scan_out);
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire enable_buffered;
  wire gated_0;
  wire gated_1;
  BUFx4_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(enable_buffered));
  AND2x2_ASAP7_75t_R scan_gate_0_in (.A(scan_in[0]), .B(enable_buffered), .Y(gated_0));
  AND2x4_ASAP7_75t_SL scan_gate_1_in (.A(scan_in[1]), .B(test_mode), .Y(gated_1));
  sbu_part u_part0 (.scan_en(enable_buffered),
    .scan_in({scan_in[2],
    gated_1,
    gated_0}),
    .scan_out({scan_out[2],
    scan_out[1],
    scan_out[0]}));
endmodule
