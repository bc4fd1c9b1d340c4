// Lockup latch check case: the exit latch hangs on the capturing register's leaf
module sbu (clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  wire clk_root;
  wire leaf_a;
  wire leaf_b;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  BUFx4_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R clkbuf_a (.A(clk_root), .Y(leaf_a));
  BUFx4_ASAP7_75t_R clkbuf_b (.A(clk_root), .Y(leaf_b));
  SDFHx1_ASAP7_75t_R r0 (.CLK(leaf_a), .D(1'b0), .SE(1'b1), .SI(scan_in), .QN(n0));
  DLLx1_ASAP7_75t_L scan_lockup_0_in (.CLK(leaf_a), .D(n0), .Q(n1));
  sbu_part u_part0 (.clk(leaf_a), .scan_in(n1), .scan_out(n2));
  BUFx2_ASAP7_75t_R hold_buffer (.A(n2), .Y(n3));
  DLLx1_ASAP7_75t_L scan_lockup_0_out (.CLK(leaf_b), .D(n3), .Q(n4));
  SDFHx1_ASAP7_75t_R r1 (.CLK(leaf_b), .D(1'b0), .SE(1'b1), .SI(n4), .QN(scan_out));
endmodule
