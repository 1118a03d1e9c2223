// chain 1 is cut after its second flop, so tracing must stop there
module scan_broken (clk, scan_en, scan_mode, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R b0 (.A(q1), .Y(q2));
  SDFHx2_ASAP7_75t_SL f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q2), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(d), .SE(scan_en), .SI(q3), .QN(q4));
  INVx1_ASAP7_75t_R i0 (.A(d), .Y(q5));
  SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(d), .SE(scan_en), .SI(q5), .QN(scan_out[1]));
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule
