// Netlist with too many SLVT cells

module mcw (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 NOR2xp33_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(n3));
 INVx1_ASAP7_75t_R u4 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R u5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R u6 (.A(n5), .Y(y));
 AND2x2_ASAP7_75t_L u7 (.A(a), .B(b), .Y());
 TAPCELL_ASAP7_75t_R tap1 ();
 TAPCELL_ASAP7_75t_R tap2 ();
 TAPCELL_ASAP7_75t_R tap3 ();
 TAPCELL_ASAP7_75t_R tap4 ();
endmodule
