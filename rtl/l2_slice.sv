module l2_slice #(
  parameter int LINE_BUFFERS = 4
) (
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // The top drives rst_n from a register and forces the port handshakes low itself,
  // so the slice registers it once more and resets from that copy.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // control inputs
  logic       pred_enable_q;
  logic [1:0] capacity_mode_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pred_enable_q <= 1'b1;
      capacity_mode_q <= 2'd0;
    end else begin
      pred_enable_q <= ctl_pred_enable;
      capacity_mode_q <= ctl_capacity_mode;
    end
  end

  // issue
  logic         issue;
  logic         issue_flush;
  logic         issue_read;
  logic [3:0]   issue_opcode;
  logic [24:0]  issue_tag;
  logic [5:0]   issue_set;
  logic [2:0]   issue_slice;
  logic [5:0]   issue_id;
  logic [2:0]   issue_way;
  logic [7:0]   issue_mask;
  logic [5:0]   head_set;
  logic [7:0]   lookup_awake;
  logic         wbuf_push;
  logic [127:0] wbuf_data;
  logic         requests_stopped;
  logic         request_busy;

  // pipeline
  logic         e_valid;
  logic         e_writes;
  logic [5:0]   e_set;
  logic         t_writes;
  logic         pipe_empty;
  logic         t_read;
  logic         t_pred;
  logic [7:0]   t_match;
  logic [7:0]   t_mask;
  logic [5:0]   t_set;
  logic [5:0]   t_id;
  logic         d_read;
  logic         d_spec_keep;
  logic         d_hw_keep;
  logic         d_release;
  logic         d_null;

  logic         job_valid;
  logic [2:0]   job_way;
  logic [5:0]   job_set;
  logic [5:0]   job_id;
  logic         job_header;
  logic [29:0]  job_header_data;
  logic         job_read;
  logic [1:0]   job_read_beat;
  logic [1:0]   job_read_status;
  logic         job_write;
  logic         job_write_keep;
  logic         job_single;
  logic [1:0]   job_single_status;
  logic [2:0]   job_credit;

  logic [5:0]   pred_set;
  logic [5:0]   victim_set;
  logic [2:0]   plru_way;
  logic         touch_valid;
  logic [2:0]   touch_way;

  logic         ev_access;
  logic         ev_hit;
  logic         ev_miss;
  logic         ev_hit_upper;
  logic         ev_parity;

  logic         seq_quiet;
  logic         macro_idle;
  logic         job_room;
  logic         lb_room;
  logic         wbuf_full;
  logic         wbuf_full_next;
  logic         data_busy;

  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [5:0]   out_id;
  logic [1:0]   out_status;
  logic         rsp_busy;

  // capacity and test
  logic         flush_valid;
  logic [5:0]   flush_set;
  logic [2:0]   flush_way;
  logic         flush_taken;
  logic         flush_busy;
  logic [7:0]   enabled_mask;
  logic         fill_half;
  logic         walk_busy;
  logic         bist_hold;
  logic         bist_flush_start;
  logic         bist_walk_start;
  logic         bist_active;
  logic         bist_data_ce;
  logic         bist_data_we;
  logic [7:0]   bist_data_row;
  logic         bist_data_expect;
  logic         bist_data_mismatch;
  logic         bist_tag_ce;
  logic         bist_tag_we;
  logic [5:0]   bist_tag_row;
  logic         bist_tag_expect;
  logic         bist_tag_mismatch;
  logic         bist_pattern;
  logic         bist_busy;

  // predicted ways, or every enabled way with prediction off
  assign issue_mask = pred_enable_q ? lookup_awake & enabled_mask : enabled_mask;

  l2_req_in u_req_in (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_opcode    (req_opcode),
    .req_id        (req_id),
    .req_data      (req_data),
    .accept_enable (!walk_busy & !bist_hold),
    .issue_enable  (!walk_busy & !bist_active),
    .e_valid       (e_valid),
    .e_writes      (e_writes),
    .e_set         (e_set),
    .t_writes      (t_writes),
    .pipe_empty    (pipe_empty),
    .seq_quiet     (seq_quiet),
    .job_room      (job_room),
    .lb_room       (lb_room),
    .wbuf_full      (wbuf_full),
    .wbuf_full_next (wbuf_full_next),
    .flush_valid   (flush_valid),
    .flush_set     (flush_set),
    .flush_way     (flush_way),
    .flush_taken   (flush_taken),
    .head_set      (head_set),
    .issue         (issue),
    .issue_flush   (issue_flush),
    .issue_read    (issue_read),
    .issue_opcode  (issue_opcode),
    .issue_tag     (issue_tag),
    .issue_set     (issue_set),
    .issue_slice   (issue_slice),
    .issue_id      (issue_id),
    .issue_way     (issue_way),
    .wbuf_push     (wbuf_push),
    .wbuf_data     (wbuf_data),
    .stopped       (requests_stopped),
    .busy          (request_busy)
  );

  l2_way_pred u_way_pred (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .lookup_set   (head_set),
    .lookup_awake (lookup_awake),
    .update_set   (pred_set),
    .touch_valid  (touch_valid),
    .touch_way    (touch_way),
    .victim_set   (victim_set),
    .victim_half  (fill_half),
    .victim_way   (plru_way)
  );

  l2_tag_lookup u_tag_lookup (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .issue_flush       (issue_flush),
    .issue_opcode      (issue_opcode),
    .issue_tag         (issue_tag),
    .issue_set         (issue_set),
    .issue_slice       (issue_slice),
    .issue_id          (issue_id),
    .issue_way         (issue_way),
    .issue_mask        (issue_mask),
    .issue_pred        (pred_enable_q),
    .enabled_mask      (enabled_mask),
    .fill_half         (fill_half),
    .e_valid           (e_valid),
    .e_writes          (e_writes),
    .e_set             (e_set),
    .t_writes          (t_writes),
    .pipe_empty        (pipe_empty),
    .t_read            (t_read),
    .t_pred            (t_pred),
    .t_match           (t_match),
    .t_mask            (t_mask),
    .t_set             (t_set),
    .t_id              (t_id),
    .d_read            (d_read),
    .d_spec_keep       (d_spec_keep),
    .d_hw_keep         (d_hw_keep),
    .d_release         (d_release),
    .d_null            (d_null),
    .job_valid         (job_valid),
    .job_way           (job_way),
    .job_set           (job_set),
    .job_id            (job_id),
    .job_header        (job_header),
    .job_header_data   (job_header_data),
    .job_read          (job_read),
    .job_read_beat     (job_read_beat),
    .job_read_status   (job_read_status),
    .job_write         (job_write),
    .job_write_keep    (job_write_keep),
    .job_single        (job_single),
    .job_single_status (job_single_status),
    .job_credit        (job_credit),
    .pred_set          (pred_set),
    .victim_set        (victim_set),
    .plru_way          (plru_way),
    .touch_valid       (touch_valid),
    .touch_way         (touch_way),
    .ev_access         (ev_access),
    .ev_hit            (ev_hit),
    .ev_miss           (ev_miss),
    .ev_hit_upper      (ev_hit_upper),
    .ev_parity         (ev_parity),
    .parity_inject     (ctl_parity_inject),
    .parity_way        (ctl_parity_way),
    .walk_start        (bist_walk_start),
    .walk_busy         (walk_busy),
    .bist_active       (bist_active),
    .bist_ce           (bist_tag_ce),
    .bist_we           (bist_tag_we),
    .bist_row          (bist_tag_row),
    .bist_pattern      (bist_pattern),
    .bist_expect       (bist_tag_expect),
    .bist_mismatch     (bist_tag_mismatch)
  );

  l2_data_array #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_data_array (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .issue_read        (issue_read),
    .issue_set         (issue_set),
    .issue_id          (issue_id),
    .issue_mask        (issue_mask),
    .issue_pred        (pred_enable_q),
    .t_read            (t_read),
    .t_pred            (t_pred),
    .t_match           (t_match),
    .t_mask            (t_mask),
    .t_set             (t_set),
    .t_id              (t_id),
    .d_read            (d_read),
    .d_spec_keep       (d_spec_keep),
    .d_hw_keep         (d_hw_keep),
    .d_release         (d_release),
    .d_null            (d_null),
    .job_valid         (job_valid),
    .job_way           (job_way),
    .job_set           (job_set),
    .job_id            (job_id),
    .job_header        (job_header),
    .job_header_data   (job_header_data),
    .job_read          (job_read),
    .job_read_beat     (job_read_beat),
    .job_read_status   (job_read_status),
    .job_write         (job_write),
    .job_write_keep    (job_write_keep),
    .job_single        (job_single),
    .job_single_status (job_single_status),
    .job_credit        (job_credit),
    .wbuf_push         (wbuf_push),
    .wbuf_data         (wbuf_data),
    .seq_quiet         (seq_quiet),
    .macro_idle        (macro_idle),
    .job_room          (job_room),
    .lb_room           (lb_room),
    .wbuf_full         (wbuf_full),
    .wbuf_full_next    (wbuf_full_next),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_id            (out_id),
    .out_status        (out_status),
    .out_ready         (out_ready),
    .bist_active       (bist_active),
    .bist_ce           (bist_data_ce),
    .bist_we           (bist_data_we),
    .bist_row          (bist_data_row),
    .bist_pattern      (bist_pattern),
    .bist_expect       (bist_data_expect),
    .bist_mismatch     (bist_data_mismatch),
    .busy              (data_busy)
  );

  l2_rsp_out u_rsp_out (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_ready   (out_ready),
    .in_data    (out_data),
    .in_id      (out_id),
    .in_status  (out_status),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_id     (rsp_id),
    .rsp_status (rsp_status),
    .busy       (rsp_busy)
  );

  l2_capacity u_capacity (
    .clk               (clk),
    .rst_n             (reset_n),
    .ctl_capacity_mode (capacity_mode_q),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ev_access         (ev_access),
    .ev_hit            (ev_hit),
    .ev_miss           (ev_miss),
    .ev_hit_upper      (ev_hit_upper),
    .ev_parity         (ev_parity),
    .bist_hold         (bist_hold),
    .bist_flush_start  (bist_flush_start),
    .flush_valid       (flush_valid),
    .flush_set         (flush_set),
    .flush_way         (flush_way),
    .flush_taken       (flush_taken),
    .flush_busy        (flush_busy),
    .half              (sts_half),
    .enabled_mask      (enabled_mask),
    .fill_half         (fill_half),
    .sts_access_count  (sts_access_count),
    .sts_hit_count     (sts_hit_count),
    .sts_miss_count    (sts_miss_count),
    .sts_parity_errors (sts_parity_errors)
  );

  l2_bist u_bist (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (ctl_bist_start),
    .requests_stopped (requests_stopped),
    .flush_busy       (flush_busy),
    .drained          (pipe_empty & macro_idle),
    .walk_busy        (walk_busy),
    .hold             (bist_hold),
    .flush_start      (bist_flush_start),
    .walk_start       (bist_walk_start),
    .active           (bist_active),
    .data_ce          (bist_data_ce),
    .data_we          (bist_data_we),
    .data_row         (bist_data_row),
    .data_expect      (bist_data_expect),
    .data_mismatch    (bist_data_mismatch),
    .tag_ce           (bist_tag_ce),
    .tag_we           (bist_tag_we),
    .tag_row          (bist_tag_row),
    .tag_expect       (bist_tag_expect),
    .tag_mismatch     (bist_tag_mismatch),
    .pattern          (bist_pattern),
    .done             (sts_bist_done),
    .fail             (sts_bist_fail),
    .busy             (bist_busy)
  );

  // busy covers every request, beat and walk held in the slice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_busy <= 1'b1;
    end else begin
      sts_busy <= request_busy
                | req_valid & req_ready
                | !pipe_empty
                | data_busy
                | rsp_busy
                | flush_busy
                | walk_busy
                | bist_busy
                | ctl_bist_start;
    end
  end

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
