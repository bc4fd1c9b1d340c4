// ============================================================================
// sbu_part.v : partition netlist with too many SLVT cells
// ============================================================================

module sbu_part (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 NAND2x1_ASAP7_75t_L _01_ (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_R _02_ (.A(n1),
    .Y(n2));
 AND2x2_ASAP7_75t_SL _03_ (.A(n2),
    .B(a),
    .Y(n3));
 OR2x2_ASAP7_75t_SL _04_ (.A(n3),
    .B(b),
    .Y(n4));
 BUFx2_ASAP7_75t_R _05_ (.A(n4),
    .Y(n5));
 XOR2x2_ASAP7_75t_SL _06_ (.A(n5),
    .B(n1),
    .Y(n6));
 DFFHQNx1_ASAP7_75t_L \u_out.q$_DFF_P_  (.CLK(clk),
    .D(n6),
    .QN(n7));
 INVx1_ASAP7_75t_L _08_ (.A(n7),
    .Y(y));
endmodule
