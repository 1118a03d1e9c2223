// two flops on a free-running clock: idle power stays well above 15% of full load
module power_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0;
  wire n1;
  DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(n0), .QN(n1));
  INVx1_ASAP7_75t_R i0 (.A(n1), .Y(q));
endmodule
