// three of eight cells are SLVT (37.5%), above the limit; the tap and fill cells are not counted
module slvt_over (a, b, y);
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
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R u7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R u8 (.A(n7), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  FILLER_ASAP7_75t_R fill1 ();
  FILLERxp5_ASAP7_75t_R fill2 ();
  DECAPx2_ASAP7_75t_R decap1 ();
endmodule
