module l2_tag_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue,
  input  logic         issue_flush,
  input  logic [3:0]   issue_opcode,
  input  logic [24:0]  issue_tag,
  input  logic [5:0]   issue_set,
  input  logic [2:0]   issue_slice,
  input  logic [5:0]   issue_id,
  input  logic [2:0]   issue_way,
  input  logic [7:0]   issue_mask,
  input  logic         issue_pred,

  input  logic [7:0]   enabled_mask,
  input  logic         fill_half,

  output logic         e_valid,
  output logic         e_writes,
  output logic [5:0]   e_set,
  output logic         t_writes,
  output logic         pipe_empty,

  output logic         t_read,
  output logic         t_pred,
  output logic [7:0]   t_match,
  output logic [7:0]   t_mask,
  output logic [5:0]   t_set,
  output logic [5:0]   t_id,

  output logic         d_read,
  output logic         d_spec_keep,
  output logic         d_hw_keep,
  output logic         d_release,
  output logic         d_null,

  output logic         job_valid,
  output logic [2:0]   job_way,
  output logic [5:0]   job_set,
  output logic [5:0]   job_id,
  output logic         job_header,
  output logic [29:0]  job_header_data,
  output logic         job_read,
  output logic [1:0]   job_read_beat,
  output logic [1:0]   job_read_status,
  output logic         job_write,
  output logic         job_write_keep,
  output logic         job_single,
  output logic [1:0]   job_single_status,
  output logic [2:0]   job_credit,

  output logic [5:0]   pred_set,
  output logic [5:0]   victim_set,
  input  logic [2:0]   plru_way,
  output logic         touch_valid,
  output logic [2:0]   touch_way,

  output logic         ev_access,
  output logic         ev_hit,
  output logic         ev_miss,
  output logic         ev_hit_upper,
  output logic         ev_parity,

  input  logic         parity_inject,
  input  logic [2:0]   parity_way,

  input  logic         walk_start,
  output logic         walk_busy,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_row,
  input  logic         bist_pattern,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_FILL = 4'd2;
  localparam logic [3:0] OP_EVICT = 4'd3;
  localparam logic [3:0] OP_INVALIDATE = 4'd4;

  localparam logic [1:0] ST_OKAY = 2'd0;
  localparam logic [1:0] ST_MISS = 2'd1;
  localparam logic [1:0] ST_DIRTY = 2'd2;
  localparam logic [1:0] ST_ERROR = 2'd3;

  // enable stage
  logic        e_flush;
  logic [3:0]  e_opcode;
  logic [24:0] e_tag;
  logic [2:0]  e_slice;
  logic [5:0]  e_id;
  logic [2:0]  e_way;
  logic [7:0]  e_mask;
  logic        e_pred;

  // tag stage
  logic        t_valid;
  logic        t_flush;
  logic [3:0]  t_opcode;
  logic [24:0] t_tag;
  logic [2:0]  t_slice;
  logic [2:0]  t_way;
  logic [7:0]  t_bad;

  // decide stage
  logic         d_valid;
  logic         d_flush;
  logic [3:0]   d_opcode;
  logic [24:0]  d_tag;
  logic [5:0]   d_set;
  logic [2:0]   d_slice;
  logic [5:0]   d_id;
  logic [2:0]   d_way;
  logic [7:0]   d_mask;
  logic         d_pred;
  logic [7:0]   d_match;
  logic [7:0]   d_bad;
  logic [255:0] d_row;

  logic [255:0] tag_rd;
  logic         tag_ce;
  logic         tag_we;
  logic [5:0]   tag_addr;
  logic [255:0] tag_wd;
  logic         tag_clk;
  logic         row_clk;

  logic         walk_q;
  logic [5:0]   walk_row;
  logic         inject_armed;
  logic [2:0]   inject_way;
  logic         pipe_write;

  // enable stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      e_flush <= issue_flush;
      e_opcode <= issue_opcode;
      e_tag <= issue_tag;
      e_set <= issue_set;
      e_slice <= issue_slice;
      e_id <= issue_id;
      e_way <= issue_way;
      e_mask <= issue_mask;
      e_pred <= issue_pred;
    end
  end

  // every opcode but READ and unknown codes may write the row
  function automatic logic row_writer(input logic flush, input logic [3:0] opcode);
    return flush | (opcode != OP_READ && opcode <= OP_INVALIDATE);
  endfunction

  assign e_writes = e_valid & row_writer(e_flush, e_opcode);

  // tag stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      t_flush <= e_flush;
      t_opcode <= e_opcode;
      t_tag <= e_tag;
      t_set <= e_set;
      t_slice <= e_slice;
      t_id <= e_id;
      t_way <= e_way;
      t_mask <= e_mask;
      t_pred <= e_pred;
    end
  end

  assign t_writes = t_valid & row_writer(t_flush, t_opcode);
  assign t_read = t_valid & !t_flush & t_opcode == OP_READ;
  assign pipe_empty = !e_valid & !t_valid & !d_valid;

  // compare and parity, side by side
  for (genvar w = 0; w < 8; w++) begin : g_compare
    assign t_match[w] = tag_rd[32*w+25] & tag_rd[32*w+24 -: 25] == t_tag & enabled_mask[w];
    assign t_bad[w] = ^tag_rd[32*w+27 -: 28];
  end

  // fill victim: the lowest invalid way allowed, else the tree's choice
  logic [7:0] free_ways;
  logic [2:0] free_way;
  logic [2:0] t_victim;
  logic [2:0] d_victim;

  for (genvar w = 0; w < 8; w++) begin : g_free
    assign free_ways[w] = !tag_rd[32*w+25] & (!fill_half | w < 4);
  end

  always_comb begin
    free_way = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (free_ways[w]) begin
        free_way = 3'(w);
      end
    end
  end

  assign t_victim = |free_ways ? free_way : plru_way;

  // decide stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid) begin
      d_flush <= t_flush;
      d_opcode <= t_opcode;
      d_tag <= t_tag;
      d_set <= t_set;
      d_slice <= t_slice;
      d_id <= t_id;
      d_way <= t_way;
      d_mask <= t_mask;
      d_pred <= t_pred;
      d_match <= t_match;
      d_bad <= t_bad;
      d_victim <= t_victim;
    end
  end

  l2_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (t_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    d_row <= tag_rd;
  end

  // decision on the registered compare
  logic        d_hit;
  logic [2:0]  d_hit_way;
  logic        d_in_mask;
  logic        d_error;
  logic [2:0]  victim;
  logic        hit_dirty;
  logic [26:0] victim_entry;
  logic [26:0] flush_entry;
  logic        flush_bad;
  logic        flush_dirty;
  logic        op_read;
  logic        op_write;
  logic        op_fill;
  logic        op_evict;
  logic        op_invalidate;
  logic        op_known;
  logic [7:0]  clear_ways;
  logic [7:0]  dirty_ways;
  logic [7:0]  fill_ways;
  logic [255:0] new_row;
  logic [255:0] inject_mask;

  assign d_hit = |d_match;
  assign d_hit_way = {|d_match[7:4], d_match[2] | d_match[3] | d_match[6] | d_match[7],
                      d_match[1] | d_match[3] | d_match[5] | d_match[7]};
  assign d_in_mask = |(d_match & d_mask);
  assign d_error = |d_bad;

  assign victim = d_victim;
  assign hit_dirty = d_row[32*d_hit_way+26];
  assign victim_entry = d_row[32*victim +: 27];
  assign flush_entry = d_row[32*d_way +: 27];
  assign flush_bad = d_bad[d_way];
  assign flush_dirty = flush_entry[25] & flush_entry[26];

  assign op_read = !d_flush & d_opcode == OP_READ;
  assign op_write = !d_flush & d_opcode == OP_WRITE;
  assign op_fill = !d_flush & d_opcode == OP_FILL;
  assign op_evict = !d_flush & d_opcode == OP_EVICT;
  assign op_invalidate = !d_flush & d_opcode == OP_INVALIDATE;
  assign op_known = op_read | op_write | op_fill | op_evict | op_invalidate;

  assign pred_set = d_set;
  assign victim_set = t_set;
  assign job_set = d_set;
  assign job_id = d_id;
  assign d_read = d_valid & op_read;

  always_comb begin
    job_valid = 1'b0;
    job_way = d_hit_way;
    job_header = 1'b0;
    job_header_data = {2'b00, d_tag, d_slice};
    job_read = 1'b0;
    job_read_beat = 2'd0;
    job_read_status = ST_DIRTY;
    job_write = 1'b0;
    job_write_keep = 1'b0;
    job_single = 1'b0;
    job_single_status = ST_OKAY;
    job_credit = 3'd0;
    d_spec_keep = 1'b0;
    d_hw_keep = 1'b0;
    d_release = 1'b0;
    clear_ways = 8'd0;
    dirty_ways = 8'd0;
    fill_ways = 8'd0;
    touch_valid = 1'b0;
    touch_way = d_hit_way;
    ev_access = 1'b0;
    ev_hit = 1'b0;
    ev_miss = 1'b0;
    ev_parity = 1'b0;

    if (d_valid && d_flush) begin
      job_way = d_way;
      job_header_data = {2'b11, flush_entry[24:0], d_slice};
      clear_ways = 8'b1 << d_way;
      ev_parity = flush_bad;
      if (!flush_bad && flush_dirty) begin
        job_valid = 1'b1;
        job_header = 1'b1;
        job_read = 1'b1;
        job_credit = 3'd5;
      end
    end else if (d_valid && !op_known) begin
      ev_access = 1'b1;
      job_valid = 1'b1;
      job_single = 1'b1;
      job_single_status = ST_ERROR;
      job_credit = 3'd1;
    end else if (d_valid && d_error) begin
      // answer ERROR, and only INVALIDATE and FILL write the bad entries invalid
      ev_access = 1'b1;
      ev_parity = 1'b1;
      job_valid = 1'b1;
      job_single = 1'b1;
      job_single_status = ST_ERROR;
      job_write = op_write | op_fill;
      job_credit = op_read ? 3'd0 : 3'd1;
      d_release = op_read;
      if (op_invalidate || op_fill) begin
        clear_ways = d_bad;
      end
    end else if (d_valid) begin
      ev_access = 1'b1;
      ev_hit = d_hit;
      ev_miss = !d_hit;
      if (op_read) begin
        d_spec_keep = d_hit & (d_in_mask | !d_pred);
        d_hw_keep = 1'b1;
        touch_valid = d_hit;
        if (!d_hit) begin
          job_valid = 1'b1;
          job_single = 1'b1;
          job_single_status = ST_MISS;
          d_release = 1'b1;
        end else if (d_pred) begin
          // beat 2 (or beat 0 after a wake) was read from the hit registers
          job_valid = 1'b1;
          job_read = 1'b1;
          job_read_beat = d_in_mask ? 2'd3 : 2'd1;
          job_read_status = ST_OKAY;
        end
      end else if (op_write) begin
        job_valid = 1'b1;
        job_write = 1'b1;
        job_write_keep = d_hit;
        job_single = 1'b1;
        job_single_status = d_hit ? ST_OKAY : ST_MISS;
        job_credit = 3'd1;
        dirty_ways = d_match;
        touch_valid = d_hit;
      end else if (op_fill) begin
        job_valid = 1'b1;
        job_header = 1'b1;
        job_write = 1'b1;
        job_write_keep = 1'b1;
        touch_valid = 1'b1;
        if (d_hit) begin
          job_header_data = {2'b00, d_tag, d_slice};
          job_credit = 3'd1;
          fill_ways = d_match;
        end else begin
          job_way = victim;
          touch_way = victim;
          job_header_data = {victim_entry[26] & victim_entry[25], victim_entry[25], victim_entry[24:0], d_slice};
          job_read = victim_entry[26] & victim_entry[25];
          job_credit = job_read ? 3'd5 : 3'd1;
          fill_ways = 8'b1 << victim;
        end
      end else if (op_evict) begin
        job_valid = 1'b1;
        clear_ways = d_match;
        if (d_hit && hit_dirty) begin
          job_read = 1'b1;
          job_credit = 3'd4;
        end else begin
          job_single = 1'b1;
          job_single_status = d_hit ? ST_OKAY : ST_MISS;
          job_credit = 3'd1;
        end
      end else begin
        job_valid = 1'b1;
        job_single = 1'b1;
        job_single_status = d_hit ? ST_OKAY : ST_MISS;
        job_credit = 3'd1;
        clear_ways = d_match;
      end
    end
  end

  assign d_null = d_valid & !job_valid;
  assign ev_hit_upper = ev_hit & d_hit_way[2];

  // new row; untouched entries keep their stored parity
  for (genvar w = 0; w < 8; w++) begin : g_row
    logic [31:0] old_entry;

    assign old_entry = d_row[32*w +: 32];

    always_comb begin
      if (clear_ways[w]) begin
        new_row[32*w +: 32] = 32'd0;
      end else if (fill_ways[w]) begin
        new_row[32*w +: 32] = {4'd0, ~^d_tag, 1'b0, 1'b1, d_tag};
      end else if (dirty_ways[w]) begin
        new_row[32*w +: 32] = {4'd0, ~^old_entry[25:0], 1'b1, old_entry[25:0]};
      end else begin
        new_row[32*w +: 32] = old_entry;
      end
    end
  end

  assign pipe_write = d_valid & |(clear_ways | fill_ways | dirty_ways);

  // initialization walk, after reset and after the memory test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= 1'b1;
      walk_row <= 6'd0;
    end else if (walk_start) begin
      walk_q <= 1'b1;
      walk_row <= 6'd0;
    end else if (walk_q) begin
      walk_q <= walk_row != 6'd63;
      walk_row <= walk_row + 6'd1;
    end
  end

  assign walk_busy = walk_q;

  // parity injection, one shot on the next row write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_way <= 3'd0;
    end else if (parity_inject) begin
      inject_armed <= 1'b1;
      inject_way <= parity_way;
    end else if (!bist_active && (walk_q || pipe_write)) begin
      inject_armed <= 1'b0;
    end
  end

  assign inject_mask = {255'd0, inject_armed} << (32 * inject_way + 27);

  // tag port
  always_comb begin
    tag_ce = e_valid;
    tag_we = 1'b0;
    tag_addr = e_set;
    tag_wd = new_row ^ inject_mask;
    if (bist_active) begin
      tag_ce = bist_ce;
      tag_we = bist_we;
      tag_addr = bist_row;
      tag_wd = {256{bist_pattern}};
    end else if (walk_q) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = walk_row;
      tag_wd = inject_mask;
    end else if (pipe_write) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = d_set;
    end
  end

  l2_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_ce),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  l2_tag_ram u_tag_ram (
    .clk          (tag_clk),
    .chip_enable  (tag_ce),
    .write_enable (tag_we),
    .address      (tag_addr),
    .write_data   (tag_wd),
    .read_data    (tag_rd)
  );

  assign bist_mismatch = |(tag_rd ^ {256{bist_expect}});

endmodule
