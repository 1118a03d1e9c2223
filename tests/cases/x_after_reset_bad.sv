// a slice stand-in whose busy flag has no reset, so it stays unknown until the first request
module l2_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [3:0]   req_opcode,
  input  logic [5:0]   req_id,
  input  logic [127:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [5:0]   rsp_id,
  output logic [1:0]   rsp_status,
  input  logic         ctl_pred_enable,
  input  logic [1:0]   ctl_capacity_mode,
  input  logic [15:0]  ctl_window,
  input  logic [15:0]  ctl_shrink_hits,
  input  logic [15:0]  ctl_grow_margin,
  input  logic [7:0]   ctl_hold_windows,
  input  logic [7:0]   ctl_retry_windows,
  input  logic         ctl_bist_start,
  input  logic         ctl_parity_inject,
  input  logic [2:0]   ctl_parity_way,
  output logic [31:0]  sts_access_count,
  output logic [31:0]  sts_hit_count,
  output logic [31:0]  sts_miss_count,
  output logic [15:0]  sts_parity_errors,
  output logic         sts_half,
  output logic         sts_busy,
  output logic         sts_bist_done,
  output logic         sts_bist_fail,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_status <= '0;
      sts_access_count <= '0;
      sts_miss_count <= '0;
    end else begin
      req_ready <= 1'b1;
      rsp_valid <= req_valid && req_ready;
      rsp_id <= req_id;
      rsp_status <= 2'd1;
      if (req_valid && req_ready) begin
        sts_access_count <= sts_access_count + 1;
        sts_miss_count <= sts_miss_count + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid)
      sts_busy <= 1'b1;
    else if (rsp_valid)
      sts_busy <= 1'b0;
  end

  assign rsp_data = '0;
  assign sts_hit_count = '0;
  assign sts_parity_errors = '0;
  assign sts_half = 1'b0;
  assign sts_bist_done = 1'b0;
  assign sts_bist_fail = 1'b0;
  assign scan_out = '0;
endmodule
