module l2_rsp_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [5:0]   in_id,
  input  logic [1:0]   in_status,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [5:0]   rsp_id,
  output logic [1:0]   rsp_status,

  output logic         busy
);

  localparam int BW = 128 + 6 + 2;

  logic          main_valid;
  logic          skid_valid;
  logic [127:0]  main_q;
  logic [7:0]    main_tag;
  logic [BW-1:0] skid_q;
  logic [BW-1:0] in_beat;
  logic          in_fire;
  logic          out_fire;
  logic          main_load;
  logic          skid_load;
  logic          main_next;
  logic          skid_next;
  logic [BW-1:0] main_d;
  logic          main_enable;
  logic          skid_enable;
  logic          main_clk;
  logic          skid_clk;

  assign in_beat = {in_data, in_id, in_status};
  assign in_ready = !skid_valid;
  assign in_fire = in_valid & in_ready;
  assign rsp_valid = main_valid;
  assign out_fire = rsp_valid & rsp_ready;
  assign rsp_data = main_q;
  assign {rsp_id, rsp_status} = main_tag;

  // output register with a skid entry behind it
  always_comb begin
    main_next = main_valid;
    skid_next = skid_valid;
    main_load = 1'b0;
    skid_load = 1'b0;
    main_d = in_beat;
    if (!main_valid || out_fire) begin
      if (skid_valid) begin
        main_next = 1'b1;
        main_load = 1'b1;
        main_d = skid_q;
        skid_next = in_fire;
        skid_load = in_fire;
      end else begin
        main_next = in_fire;
        main_load = in_fire;
      end
    end else if (in_fire) begin
      skid_next = 1'b1;
      skid_load = 1'b1;
    end
  end

  // The gates open on a beat in the skid entry or arriving, both known from registers, and
  // rsp_ready selects whether the main entry moves on, so that the pin reaches no gate enable.
  assign main_enable = skid_valid | in_fire;
  assign skid_enable = in_fire;

  l2_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  l2_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_load) begin
      main_q <= main_d[BW-1:8];
    end
  end

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_q <= in_beat;
    end
  end

  // id and status are reset, so the control outputs are known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_tag <= '0;
    end else if (main_load) begin
      main_tag <= main_d[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_next;
      skid_valid <= skid_next;
    end
  end

  assign busy = main_valid | skid_valid;

endmodule
