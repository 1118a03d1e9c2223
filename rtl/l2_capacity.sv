module l2_capacity (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  ctl_capacity_mode,
  input  logic [15:0] ctl_window,
  input  logic [15:0] ctl_shrink_hits,
  input  logic [15:0] ctl_grow_margin,
  input  logic [7:0]  ctl_hold_windows,
  input  logic [7:0]  ctl_retry_windows,

  input  logic        ev_access,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_hit_upper,
  input  logic        ev_parity,

  input  logic        bist_hold,
  input  logic        bist_flush_start,

  output logic        flush_valid,
  output logic [5:0]  flush_set,
  output logic [2:0]  flush_way,
  input  logic        flush_taken,
  output logic        flush_busy,

  output logic        half,
  output logic [7:0]  enabled_mask,
  output logic        fill_half,

  output logic [31:0] sts_access_count,
  output logic [31:0] sts_hit_count,
  output logic [31:0] sts_miss_count,
  output logic [15:0] sts_parity_errors
);

  // status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_access_count <= 32'd0;
      sts_hit_count <= 32'd0;
      sts_miss_count <= 32'd0;
      sts_parity_errors <= 16'd0;
    end else begin
      if (ev_access) begin
        sts_access_count <= sts_access_count + 32'd1;
      end
      if (ev_hit) begin
        sts_hit_count <= sts_hit_count + 32'd1;
      end
      if (ev_miss) begin
        sts_miss_count <= sts_miss_count + 32'd1;
      end
      if (ev_parity && sts_parity_errors != 16'hffff) begin
        sts_parity_errors <= sts_parity_errors + 16'd1;
      end
    end
  end

  // measurement window, idle while a walk runs
  logic [15:0] window_size;
  logic [15:0] window_accesses;
  logic [15:0] window_hits_upper;
  logic [15:0] window_misses;
  logic [15:0] hits_upper_total;
  logic [15:0] misses_total;
  logic [15:0] full_misses;
  logic [7:0]  windows_held;
  logic [7:0]  held_total;
  logic        counting;
  logic        window_end;
  logic        auto_mode;
  logic        auto_mode_q;
  logic        shrinking;
  logic        walk_active;
  logic        walk_all;
  logic        walk_last;
  logic [8:0]  walk_count;
  logic        shrink_go;
  logic        grow_go;
  logic        restart;

  assign auto_mode = ctl_capacity_mode == 2'd0 || ctl_capacity_mode == 2'd3;
  assign counting = !walk_active;
  assign window_size = ctl_window == 16'd0 ? 16'd1 : ctl_window;
  assign window_end = counting && ev_access && window_accesses + 16'd1 >= window_size;
  assign hits_upper_total = window_hits_upper + {15'd0, counting && ev_hit_upper && window_hits_upper != 16'hffff};
  assign misses_total = window_misses + {15'd0, counting && ev_miss && window_misses != 16'hffff};
  assign held_total = windows_held == 8'hff ? 8'hff : windows_held + 8'd1;

  assign shrink_go = !half && !shrinking && !bist_hold && !walk_active
                   && (ctl_capacity_mode == 2'd2
                       || (auto_mode && window_end && held_total >= ctl_hold_windows
                           && hits_upper_total < ctl_shrink_hits));

  // Half capacity returns to full after the retry count, so that the full-capacity
  // miss figure is measured again before the next shrink.
  assign grow_go = half && !bist_hold
                 && (ctl_capacity_mode == 2'd1
                     || (auto_mode && window_end
                         && ((held_total >= ctl_hold_windows
                              && {1'b0, misses_total} > {1'b0, full_misses} + {1'b0, ctl_grow_margin})
                             || (ctl_retry_windows != 8'd0 && held_total >= ctl_retry_windows))));

  // the window restarts on a change of capacity and on a return to automatic mode
  assign restart = shrink_go || grow_go || (auto_mode && !auto_mode_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_mode_q <= 1'b1;
      window_accesses <= 16'd0;
      window_hits_upper <= 16'd0;
      window_misses <= 16'd0;
    end else begin
      auto_mode_q <= auto_mode;
      if (restart || window_end) begin
        window_accesses <= 16'd0;
        window_hits_upper <= 16'd0;
        window_misses <= 16'd0;
      end else if (counting) begin
        window_accesses <= window_accesses + {15'd0, ev_access};
        window_hits_upper <= hits_upper_total;
        window_misses <= misses_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_misses <= 16'd0;
    end else if (window_end && !half && !shrinking) begin
      full_misses <= misses_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_held <= 8'd0;
    end else if (shrink_go || grow_go) begin
      windows_held <= 8'd0;
    end else if (window_end) begin
      windows_held <= held_total;
    end
  end

  // flush walk: ways 4 to 7 for a shrink, every way before the memory test
  assign walk_last = walk_all ? walk_count == 9'd511 : walk_count[7:0] == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_all <= 1'b0;
      walk_count <= 9'd0;
    end else if (bist_flush_start) begin
      walk_active <= 1'b1;
      walk_all <= 1'b1;
      walk_count <= 9'd0;
    end else if (shrink_go) begin
      walk_active <= 1'b1;
      walk_all <= 1'b0;
      walk_count <= 9'd0;
    end else if (walk_active && flush_taken) begin
      walk_count <= walk_count + 9'd1;
      walk_active <= !walk_last;
    end
  end

  assign flush_valid = walk_active;
  assign flush_set = walk_count[5:0];
  assign flush_way = walk_all ? walk_count[8:6] : {1'b1, walk_count[7:6]};
  assign flush_busy = walk_active;

  // ways 4 to 7 are off once the last flush operation has been placed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      shrinking <= 1'b0;
    end else if (grow_go) begin
      half <= 1'b0;
    end else if (shrink_go) begin
      shrinking <= 1'b1;
    end else if (shrinking && !walk_active) begin
      shrinking <= 1'b0;
      half <= 1'b1;
    end
  end

  assign enabled_mask = half ? 8'h0f : 8'hff;
  assign fill_half = half | shrinking;

endmodule
