module reset_data_case (clk, rst_n, scan_en, scan_mode, d, enable, q, flag);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input d;
  input enable;
  output q;
  output flag;

  wire one;
  wire zero;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire stage2;
  wire sync_rst_n;
  wire sync_rst_n_hold;
  wire sync_rst;
  wire gate_enable;
  wire gated_clk;
  wire reset_d;
  wire reset_n;
  wire data_n;
  wire flag_d;
  wire flag_n;
  wire write_enable;
  wire write_toggle;

  TIEHIx1_ASAP7_75t_R tie_high (.H(one));
  TIELOx1_ASAP7_75t_L tie_low (.L(zero));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLER_ASAP7_75t_SL FILLER_0_0 ();
  DECAPx2_ASAP7_75t_R DECAP_0 ();

  // reset synchronizer
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage1$_DFF_PN0_  (.CLK(clk), .D(one), .QN(stage1_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage2$_DFF_PN0_  (.CLK(clk), .D(stage1), .QN(stage2_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R u_stage2_inv (.A(stage2_n), .Y(stage2));
  OR2x2_ASAP7_75t_R u_scan_release (.A(stage2), .B(scan_mode), .Y(sync_rst_n));
  HB1xp67_ASAP7_75t_L hold_buffer (.A(sync_rst_n), .Y(sync_rst_n_hold));
  INVx1_ASAP7_75t_R u_reset_inv (.A(sync_rst_n), .Y(sync_rst));

  // cleared by the synchronized reset, behind a clock gate that the reset opens
  OR2x2_ASAP7_75t_R u_gate_or (.A(enable), .B(sync_rst), .Y(gate_enable));
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(gate_enable), .SE(scan_en), .GCLK(gated_clk));
  AND2x2_ASAP7_75t_R u_reset_and (.A(d), .B(sync_rst_n_hold), .Y(reset_d));
  SDFHx1_ASAP7_75t_R \reset_q$_SDFF_PN0_  (.CLK(gated_clk), .D(reset_d), .SE(scan_en), .SI(stage2), .QN(reset_n));
  INVx1_ASAP7_75t_R u_q_inv (.A(reset_n), .Y(q));

  // no reset, and the synchronized reset only on its scan input
  SDFHx1_ASAP7_75t_SL \data_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(sync_rst_n_hold), .QN(data_n));

  // first stage of a synchronizer that samples the reset
  AND2x2_ASAP7_75t_R u_flag_and (.A(sync_rst), .B(enable), .Y(flag_d));
  DFFHQNx1_ASAP7_75t_R \u_flag_sync.stage1$_DFF_P_  (.CLK(clk), .D(flag_d), .QN(flag_n));
  INVx1_ASAP7_75t_R u_flag_inv (.A(flag_n), .Y(flag));

  // memory with its enables held off by the reset
  AND2x2_ASAP7_75t_R u_write_and (.A(enable), .B(sync_rst_n), .Y(write_enable));
  XOR2xp5_ASAP7_75t_R u_write_xor (.A(enable), .B(sync_rst_n), .Y(write_toggle));
  fakeram7_64x256 u_ram (.clk(clk), .ce_in(write_enable), .we_in(write_toggle),
    .addr_in({ zero, zero, zero, zero, zero, d }));
endmodule
