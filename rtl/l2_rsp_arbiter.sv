module l2_rsp_arbiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [7:0]         queue_valid,
  output logic [7:0]         queue_pop,
  input  logic [7:0][136:0]  queue_beat,

  output logic               rsp_valid,
  input  logic               rsp_ready,
  output logic [127:0]       rsp_data,
  output logic [5:0]         rsp_id,
  output logic [1:0]         rsp_status
);

  logic         locked;
  logic [7:0]   owner;
  logic [2:0]   last_index;
  logic [7:0]   after_last;
  logic [7:0]   masked;
  logic [7:0]   pick;
  logic [7:0]   grant;
  logic         grant_valid;
  logic [136:0] grant_beat;
  logic         grant_last;
  logic         arbiter_ready;
  logic         grant_fire;

  logic         arbiter_valid;
  logic [135:0] arbiter_beat;
  logic         output_ready;
  logic [135:0] output_beat;

  // round robin from the queue after the last one served
  assign after_last = ~((8'd2 << last_index) - 8'd1);
  assign masked     = queue_valid & after_last;
  assign pick       = (masked != 8'd0) ? (masked & (~masked + 8'd1)) : (queue_valid & (~queue_valid + 8'd1));

  // a response keeps its queue until its last beat has left
  assign grant = locked ? owner : pick;

  always_comb begin
    grant_beat = '0;
    for (int i = 0; i < 8; i++) begin
      grant_beat = grant_beat | (queue_beat[i] & {137{grant[i]}});
    end
  end

  assign grant_valid = |(grant & queue_valid);
  assign grant_last  = grant_beat[136];
  assign grant_fire  = grant_valid && arbiter_ready;
  assign queue_pop   = grant & queue_valid & {8{arbiter_ready}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      owner      <= 8'd0;
      last_index <= 3'd7;
    end else if (grant_fire) begin
      locked <= !grant_last;
      owner  <= grant;
      if (grant_last) begin
        for (int i = 0; i < 8; i++) begin
          if (grant[i]) begin
            last_index <= 3'(i);
          end
        end
      end
    end
  end

  // arbiter register
  l2_pipe_stage #(
    .WIDTH (136)
  ) u_arbiter_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (grant_valid),
    .in_ready  (arbiter_ready),
    .in_data   (grant_beat[135:0]),
    .out_valid (arbiter_valid),
    .out_ready (output_ready),
    .out_data  (arbiter_beat)
  );

  // output register
  l2_pipe_stage #(
    .WIDTH    (136),
    .OUT_PORT (1'b1)
  ) u_output_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (arbiter_valid),
    .in_ready  (output_ready),
    .in_data   (arbiter_beat),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (output_beat)
  );

  assign rsp_status = output_beat[135:134];
  assign rsp_id     = output_beat[133:128];
  assign rsp_data   = output_beat[127:0];

endmodule
