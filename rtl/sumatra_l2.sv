module sumatra_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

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

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic                 core_rst_n;
  logic                 port_clear_n;
  logic                 apb_rst_n;
  logic                 core_reset_seen_n;
  logic [7:0]           slice_rst_n;
  logic                 west_rst_n;
  logic                 east_rst_n;
  logic                 port_open;
  logic                 router_req_ready;

  logic [7:0]           slice_wake;
  logic [7:0]           request_inflight;
  logic [7:0]           request_sent;
  logic [7:0]           expect_push;
  logic [1:0]           expect_kind;
  logic [7:0]           expect_pop;
  logic [7:0]           response_done;

  logic [7:0]           slice_req_valid;
  logic [7:0]           slice_req_ready;
  logic [7:0][177:0]    slice_req_beat;
  logic [7:0]           slice_rsp_valid;
  logic [7:0]           slice_rsp_ready;
  logic [7:0][127:0]    slice_rsp_data;
  logic [7:0][5:0]      slice_rsp_id;
  logic [7:0][1:0]      slice_rsp_status;

  logic [7:0]           queue_valid;
  logic [7:0]           queue_valid_next;
  logic [7:0]           queue_pop;
  logic [7:0][135:0]    queue_beat;
  logic [7:0]           queue_last;
  logic                 arbiter_rsp_valid;

  logic [7:0]           slice_clk;
  logic [7:0]           request_enable;
  logic [7:0]           response_enable;
  logic [7:0]           beat_moved;

  logic                 ctl_pred_enable;
  logic [1:0]           ctl_capacity_mode;
  logic [15:0]          ctl_window;
  logic [15:0]          ctl_shrink_hits;
  logic [15:0]          ctl_grow_margin;
  logic [7:0]           ctl_hold_windows;
  logic [7:0]           ctl_retry_windows;
  logic [7:0]           ctl_bist_start;
  logic [7:0]           ctl_parity_inject;
  logic [2:0]           ctl_parity_way;
  logic                 cg_force_on;
  logic [7:0]           control_wake;

  logic [7:0][31:0]     sts_access_count;
  logic [7:0][31:0]     sts_hit_count;
  logic [7:0][31:0]     sts_miss_count;
  logic [7:0][15:0]     sts_parity_errors;
  logic [7:0]           sts_half;
  logic [7:0]           sts_busy;
  logic [7:0]           sts_bist_done;
  logic [7:0]           sts_bist_fail;

  logic [8:0][7:0]      scan_chain;

  // resets
  l2_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  l2_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_n)
  );

  l2_reset_sync u_core_reset_apb_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_seen_n)
  );

  // The port stages are cleared by a synchronizer of their own beside the reset pin, so that
  // the fall reaches the cache ports without passing through the core reset's tree.
  l2_reset_sync u_port_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (port_clear_n)
  );

  // one stage beside each cache port, so that no reset release crosses the die to a port
  l2_reset_stage u_west_reset (
    .clk        (clk),
    .arst_n     (port_clear_n),
    .sync_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (west_rst_n)
  );

  l2_reset_stage u_east_reset (
    .clk        (clk),
    .arst_n     (port_clear_n),
    .sync_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (east_rst_n)
  );

  // request path
  l2_req_router u_router (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (west_rst_n),
    .scan_en          (scan_en),
    .port_open        (port_open),
    .req_valid        (req_valid),
    .req_ready        (router_req_ready),
    .req_addr         (req_addr),
    .req_opcode       (req_opcode),
    .req_id           (req_id),
    .req_data         (req_data),
    .slice_enable     (request_enable),
    .slice_req_valid  (slice_req_valid),
    .slice_req_ready  (slice_req_ready),
    .slice_req_beat   (slice_req_beat),
    .slice_wake       (slice_wake),
    .request_inflight (request_inflight),
    .request_sent     (request_sent),
    .expect_push      (expect_push),
    .expect_kind      (expect_kind),
    .expect_pop       (expect_pop)
  );

  assign req_ready = router_req_ready && west_rst_n;

  // return queues; the west column's responses cross the east column
  for (genvar s = 0; s < 8; s++) begin : g_queue
    l2_return_queue #(
      .CROSSING (s < 4)
    ) u_return_queue (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .expect_push    (expect_push[s]),
      .expect_kind    (expect_kind),
      .expect_pop     (expect_pop[s]),
      .response_done  (response_done[s]),
      .slice_enable   (response_enable[s]),
      .rsp_valid      (slice_rsp_valid[s]),
      .rsp_ready      (slice_rsp_ready[s]),
      .rsp_data       (slice_rsp_data[s]),
      .rsp_id         (slice_rsp_id[s]),
      .rsp_status     (slice_rsp_status[s]),
      .out_valid      (queue_valid[s]),
      .out_valid_next (queue_valid_next[s]),
      .out_ready      (queue_pop[s]),
      .out_beat       (queue_beat[s]),
      .out_last       (queue_last[s])
    );
  end

  // response path
  l2_rsp_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .output_rst_n     (east_rst_n),
    .scan_en          (scan_en),
    .queue_valid      (queue_valid),
    .queue_valid_next (queue_valid_next),
    .queue_pop        (queue_pop),
    .queue_beat       (queue_beat),
    .queue_last       (queue_last),
    .rsp_valid        (arbiter_rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .rsp_id           (rsp_id),
    .rsp_status       (rsp_status)
  );

  assign rsp_valid = arbiter_rsp_valid && east_rst_n;

  // slice clocks and resets
  assign beat_moved = (slice_req_valid & slice_req_ready) | (slice_rsp_valid & slice_rsp_ready);

  l2_clock_ctrl u_clock_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .slice_rst_n      (slice_rst_n),
    .port_open        (port_open),
    .slice_req_ready  (slice_req_ready),
    .force_on         (cg_force_on),
    .control_wake     (control_wake),
    .request_wake     (slice_wake),
    .request_inflight (request_inflight),
    .request_sent     (request_sent),
    .response_done    (response_done),
    .beat_moved       (beat_moved),
    .slice_busy       (sts_busy),
    .slice_rsp_valid  (slice_rsp_valid),
    .request_enable   (request_enable),
    .response_enable  (response_enable),
    .slice_clk        (slice_clk)
  );

  // registers
  l2_apb_regs u_apb_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pclk              (pclk),
    .prst_n            (apb_rst_n),
    .core_reset_seen_n (core_reset_seen_n),
    .port_open         (port_open),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start),
    .ctl_parity_inject (ctl_parity_inject),
    .ctl_parity_way    (ctl_parity_way),
    .cg_force_on       (cg_force_on),
    .control_wake      (control_wake),
    .sts_access_count  (sts_access_count),
    .sts_hit_count     (sts_hit_count),
    .sts_miss_count    (sts_miss_count),
    .sts_parity_errors (sts_parity_errors),
    .sts_half          (sts_half),
    .sts_busy          (sts_busy),
    .sts_bist_done     (sts_bist_done),
    .sts_bist_fail     (sts_bist_fail)
  );

  // scan chains 0 to 7 run through the slices in order; the top flops are stitched after placement
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out      = {1'b0, scan_chain[8]};

  // slices
  l2_slice u_slice0 (
    .clk               (slice_clk[0]),
    .rst_n             (slice_rst_n[0]),
    .req_valid         (slice_req_valid[0]),
    .req_ready         (slice_req_ready[0]),
    .req_addr          (slice_req_beat[0][177:138]),
    .req_opcode        (slice_req_beat[0][137:134]),
    .req_id            (slice_req_beat[0][133:128]),
    .req_data          (slice_req_beat[0][127:0]),
    .rsp_valid         (slice_rsp_valid[0]),
    .rsp_ready         (slice_rsp_ready[0]),
    .rsp_data          (slice_rsp_data[0]),
    .rsp_id            (slice_rsp_id[0]),
    .rsp_status        (slice_rsp_status[0]),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start[0]),
    .ctl_parity_inject (ctl_parity_inject[0]),
    .ctl_parity_way    (ctl_parity_way),
    .sts_access_count  (sts_access_count[0]),
    .sts_hit_count     (sts_hit_count[0]),
    .sts_miss_count    (sts_miss_count[0]),
    .sts_parity_errors (sts_parity_errors[0]),
    .sts_half          (sts_half[0]),
    .sts_busy          (sts_busy[0]),
    .sts_bist_done     (sts_bist_done[0]),
    .sts_bist_fail     (sts_bist_fail[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1])
  );

  l2_slice u_slice1 (
    .clk               (slice_clk[1]),
    .rst_n             (slice_rst_n[1]),
    .req_valid         (slice_req_valid[1]),
    .req_ready         (slice_req_ready[1]),
    .req_addr          (slice_req_beat[1][177:138]),
    .req_opcode        (slice_req_beat[1][137:134]),
    .req_id            (slice_req_beat[1][133:128]),
    .req_data          (slice_req_beat[1][127:0]),
    .rsp_valid         (slice_rsp_valid[1]),
    .rsp_ready         (slice_rsp_ready[1]),
    .rsp_data          (slice_rsp_data[1]),
    .rsp_id            (slice_rsp_id[1]),
    .rsp_status        (slice_rsp_status[1]),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start[1]),
    .ctl_parity_inject (ctl_parity_inject[1]),
    .ctl_parity_way    (ctl_parity_way),
    .sts_access_count  (sts_access_count[1]),
    .sts_hit_count     (sts_hit_count[1]),
    .sts_miss_count    (sts_miss_count[1]),
    .sts_parity_errors (sts_parity_errors[1]),
    .sts_half          (sts_half[1]),
    .sts_busy          (sts_busy[1]),
    .sts_bist_done     (sts_bist_done[1]),
    .sts_bist_fail     (sts_bist_fail[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2])
  );

  l2_slice u_slice2 (
    .clk               (slice_clk[2]),
    .rst_n             (slice_rst_n[2]),
    .req_valid         (slice_req_valid[2]),
    .req_ready         (slice_req_ready[2]),
    .req_addr          (slice_req_beat[2][177:138]),
    .req_opcode        (slice_req_beat[2][137:134]),
    .req_id            (slice_req_beat[2][133:128]),
    .req_data          (slice_req_beat[2][127:0]),
    .rsp_valid         (slice_rsp_valid[2]),
    .rsp_ready         (slice_rsp_ready[2]),
    .rsp_data          (slice_rsp_data[2]),
    .rsp_id            (slice_rsp_id[2]),
    .rsp_status        (slice_rsp_status[2]),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start[2]),
    .ctl_parity_inject (ctl_parity_inject[2]),
    .ctl_parity_way    (ctl_parity_way),
    .sts_access_count  (sts_access_count[2]),
    .sts_hit_count     (sts_hit_count[2]),
    .sts_miss_count    (sts_miss_count[2]),
    .sts_parity_errors (sts_parity_errors[2]),
    .sts_half          (sts_half[2]),
    .sts_busy          (sts_busy[2]),
    .sts_bist_done     (sts_bist_done[2]),
    .sts_bist_fail     (sts_bist_fail[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3])
  );

  l2_slice u_slice3 (
    .clk               (slice_clk[3]),
    .rst_n             (slice_rst_n[3]),
    .req_valid         (slice_req_valid[3]),
    .req_ready         (slice_req_ready[3]),
    .req_addr          (slice_req_beat[3][177:138]),
    .req_opcode        (slice_req_beat[3][137:134]),
    .req_id            (slice_req_beat[3][133:128]),
    .req_data          (slice_req_beat[3][127:0]),
    .rsp_valid         (slice_rsp_valid[3]),
    .rsp_ready         (slice_rsp_ready[3]),
    .rsp_data          (slice_rsp_data[3]),
    .rsp_id            (slice_rsp_id[3]),
    .rsp_status        (slice_rsp_status[3]),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start[3]),
    .ctl_parity_inject (ctl_parity_inject[3]),
    .ctl_parity_way    (ctl_parity_way),
    .sts_access_count  (sts_access_count[3]),
    .sts_hit_count     (sts_hit_count[3]),
    .sts_miss_count    (sts_miss_count[3]),
    .sts_parity_errors (sts_parity_errors[3]),
    .sts_half          (sts_half[3]),
    .sts_busy          (sts_busy[3]),
    .sts_bist_done     (sts_bist_done[3]),
    .sts_bist_fail     (sts_bist_fail[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4])
  );

  l2_slice u_slice4 (
    .clk               (slice_clk[4]),
    .rst_n             (slice_rst_n[4]),
    .req_valid         (slice_req_valid[4]),
    .req_ready         (slice_req_ready[4]),
    .req_addr          (slice_req_beat[4][177:138]),
    .req_opcode        (slice_req_beat[4][137:134]),
    .req_id            (slice_req_beat[4][133:128]),
    .req_data          (slice_req_beat[4][127:0]),
    .rsp_valid         (slice_rsp_valid[4]),
    .rsp_ready         (slice_rsp_ready[4]),
    .rsp_data          (slice_rsp_data[4]),
    .rsp_id            (slice_rsp_id[4]),
    .rsp_status        (slice_rsp_status[4]),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start[4]),
    .ctl_parity_inject (ctl_parity_inject[4]),
    .ctl_parity_way    (ctl_parity_way),
    .sts_access_count  (sts_access_count[4]),
    .sts_hit_count     (sts_hit_count[4]),
    .sts_miss_count    (sts_miss_count[4]),
    .sts_parity_errors (sts_parity_errors[4]),
    .sts_half          (sts_half[4]),
    .sts_busy          (sts_busy[4]),
    .sts_bist_done     (sts_bist_done[4]),
    .sts_bist_fail     (sts_bist_fail[4]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_chain[4]),
    .scan_out          (scan_chain[5])
  );

  l2_slice u_slice5 (
    .clk               (slice_clk[5]),
    .rst_n             (slice_rst_n[5]),
    .req_valid         (slice_req_valid[5]),
    .req_ready         (slice_req_ready[5]),
    .req_addr          (slice_req_beat[5][177:138]),
    .req_opcode        (slice_req_beat[5][137:134]),
    .req_id            (slice_req_beat[5][133:128]),
    .req_data          (slice_req_beat[5][127:0]),
    .rsp_valid         (slice_rsp_valid[5]),
    .rsp_ready         (slice_rsp_ready[5]),
    .rsp_data          (slice_rsp_data[5]),
    .rsp_id            (slice_rsp_id[5]),
    .rsp_status        (slice_rsp_status[5]),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start[5]),
    .ctl_parity_inject (ctl_parity_inject[5]),
    .ctl_parity_way    (ctl_parity_way),
    .sts_access_count  (sts_access_count[5]),
    .sts_hit_count     (sts_hit_count[5]),
    .sts_miss_count    (sts_miss_count[5]),
    .sts_parity_errors (sts_parity_errors[5]),
    .sts_half          (sts_half[5]),
    .sts_busy          (sts_busy[5]),
    .sts_bist_done     (sts_bist_done[5]),
    .sts_bist_fail     (sts_bist_fail[5]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_chain[5]),
    .scan_out          (scan_chain[6])
  );

  l2_slice u_slice6 (
    .clk               (slice_clk[6]),
    .rst_n             (slice_rst_n[6]),
    .req_valid         (slice_req_valid[6]),
    .req_ready         (slice_req_ready[6]),
    .req_addr          (slice_req_beat[6][177:138]),
    .req_opcode        (slice_req_beat[6][137:134]),
    .req_id            (slice_req_beat[6][133:128]),
    .req_data          (slice_req_beat[6][127:0]),
    .rsp_valid         (slice_rsp_valid[6]),
    .rsp_ready         (slice_rsp_ready[6]),
    .rsp_data          (slice_rsp_data[6]),
    .rsp_id            (slice_rsp_id[6]),
    .rsp_status        (slice_rsp_status[6]),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start[6]),
    .ctl_parity_inject (ctl_parity_inject[6]),
    .ctl_parity_way    (ctl_parity_way),
    .sts_access_count  (sts_access_count[6]),
    .sts_hit_count     (sts_hit_count[6]),
    .sts_miss_count    (sts_miss_count[6]),
    .sts_parity_errors (sts_parity_errors[6]),
    .sts_half          (sts_half[6]),
    .sts_busy          (sts_busy[6]),
    .sts_bist_done     (sts_bist_done[6]),
    .sts_bist_fail     (sts_bist_fail[6]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_chain[6]),
    .scan_out          (scan_chain[7])
  );

  l2_slice u_slice7 (
    .clk               (slice_clk[7]),
    .rst_n             (slice_rst_n[7]),
    .req_valid         (slice_req_valid[7]),
    .req_ready         (slice_req_ready[7]),
    .req_addr          (slice_req_beat[7][177:138]),
    .req_opcode        (slice_req_beat[7][137:134]),
    .req_id            (slice_req_beat[7][133:128]),
    .req_data          (slice_req_beat[7][127:0]),
    .rsp_valid         (slice_rsp_valid[7]),
    .rsp_ready         (slice_rsp_ready[7]),
    .rsp_data          (slice_rsp_data[7]),
    .rsp_id            (slice_rsp_id[7]),
    .rsp_status        (slice_rsp_status[7]),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start[7]),
    .ctl_parity_inject (ctl_parity_inject[7]),
    .ctl_parity_way    (ctl_parity_way),
    .sts_access_count  (sts_access_count[7]),
    .sts_hit_count     (sts_hit_count[7]),
    .sts_miss_count    (sts_miss_count[7]),
    .sts_parity_errors (sts_parity_errors[7]),
    .sts_half          (sts_half[7]),
    .sts_busy          (sts_busy[7]),
    .sts_bist_done     (sts_bist_done[7]),
    .sts_bist_fail     (sts_bist_fail[7]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_chain[7]),
    .scan_out          (scan_chain[8])
  );

endmodule
