module l2_rsp_arbiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               output_rst_n,
  input  logic               scan_en,

  input  logic [7:0]         queue_valid,
  input  logic [7:0]         queue_valid_next,
  output logic [7:0]         queue_pop,
  input  logic [7:0][135:0]  queue_beat,
  input  logic [7:0]         queue_last,

  output logic               rsp_valid,
  input  logic               rsp_ready,
  output logic [127:0]       rsp_data,
  output logic [5:0]         rsp_id,
  output logic [1:0]         rsp_status
);

  logic         locked;
  logic         locked_next;
  logic [7:0]   grant;
  logic [7:0]   grant_next;
  logic [7:0]   beat_select;
  logic [7:0]   last_grant;
  logic [7:0]   last_grant_next;
  logic [7:0]   after_last;
  logic [7:0]   after_grant;
  logic [7:0]   masked_last;
  logic [7:0]   masked_grant;
  logic [7:0]   first_valid;
  logic [7:0]   pick_last;
  logic [7:0]   pick_grant;
  logic         grant_valid;
  logic [135:0] grant_beat;
  logic         grant_last;
  logic         arbiter_ready;
  logic         grant_fire;

  logic         arbiter_valid;
  logic [135:0] arbiter_beat;
  logic         output_ready;
  logic [135:0] output_beat;

  // the grant is a register, so the wide beat select starts from flops; it is chosen a cycle ahead
  // from the queues' next occupancy, which costs no cycle and no bubble between responses
  always_comb begin
    grant_beat = '0;
    for (int i = 0; i < 8; i++) begin
      grant_beat = grant_beat | (queue_beat[i] & {136{beat_select[i]}});
    end
  end

  assign grant_valid = |(grant & queue_valid);
  assign grant_last  = |(grant & queue_valid & queue_last);
  assign grant_fire  = grant_valid && arbiter_ready;
  assign queue_pop   = grant & queue_valid & {8{arbiter_ready}};

  // round robin from the queue after the last one served; both candidates are formed at once so
  // that the last-beat flag only steers the final choice
  assign after_last   = ~((last_grant << 1) - 8'd1);
  assign after_grant  = ~((grant << 1) - 8'd1);
  assign masked_last  = queue_valid_next & after_last;
  assign masked_grant = queue_valid_next & after_grant;
  assign first_valid  = queue_valid_next & (~queue_valid_next + 8'd1);
  assign pick_last    = (masked_last != 8'd0) ? (masked_last & (~masked_last + 8'd1)) : first_valid;
  assign pick_grant   = (masked_grant != 8'd0) ? (masked_grant & (~masked_grant + 8'd1)) : first_valid;

  // a response keeps its queue until its last beat has left
  always_comb begin
    if (grant_fire) begin
      locked_next     = !grant_last;
      grant_next      = grant_last ? pick_grant : grant;
      last_grant_next = grant_last ? grant : last_grant;
    end else begin
      locked_next     = locked;
      grant_next      = locked ? grant : pick_last;
      last_grant_next = last_grant;
    end
  end

  // beat_select is a copy of the grant that drives only the wide beat select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked      <= 1'b0;
      grant       <= 8'd0;
      beat_select <= 8'd0;
      last_grant  <= 8'h80;
    end else begin
      locked      <= locked_next;
      grant       <= grant_next;
      beat_select <= grant_next;
      last_grant  <= last_grant_next;
    end
  end

  // arbiter register
  l2_pipe_stage #(
    .WIDTH (136)
  ) u_arbiter_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_open    (1'b1),
    .in_running (1'b1),
    .in_valid   (grant_valid),
    .in_ready   (arbiter_ready),
    .in_data    (grant_beat),
    .out_valid  (arbiter_valid),
    .out_ready  (output_ready),
    .out_data   (arbiter_beat)
  );

  // output register, reset by the stage beside rsp_valid
  l2_pipe_stage #(
    .WIDTH       (136),
    .RESET_WIDTH (8),
    .OUT_PIN     (1'b1)
  ) u_output_stage (
    .clk        (clk),
    .rst_n      (output_rst_n),
    .scan_en    (scan_en),
    .in_open    (1'b1),
    .in_running (1'b1),
    .in_valid   (arbiter_valid),
    .in_ready   (output_ready),
    .in_data    (arbiter_beat),
    .out_valid  (rsp_valid),
    .out_ready  (rsp_ready),
    .out_data   (output_beat)
  );

  assign rsp_status = output_beat[135:134];
  assign rsp_id     = output_beat[133:128];
  assign rsp_data   = output_beat[127:0];

endmodule
