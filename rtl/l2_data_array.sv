module l2_data_array #(
  parameter int LINE_BUFFERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue,
  input  logic         issue_read,
  input  logic [5:0]   issue_set,
  input  logic [5:0]   issue_id,
  input  logic [7:0]   issue_mask,
  input  logic         issue_pred,

  input  logic         t_read,
  input  logic         t_pred,
  input  logic [7:0]   t_match,
  input  logic [7:0]   t_mask,
  input  logic [5:0]   t_set,
  input  logic [5:0]   t_id,

  input  logic         d_read,
  input  logic         d_spec_keep,
  input  logic         d_hw_keep,
  input  logic         d_release,
  input  logic         d_null,

  input  logic         job_valid,
  input  logic [2:0]   job_way,
  input  logic [5:0]   job_set,
  input  logic [5:0]   job_id,
  input  logic         job_header,
  input  logic [29:0]  job_header_data,
  input  logic         job_read,
  input  logic [1:0]   job_read_beat,
  input  logic [1:0]   job_read_status,
  input  logic         job_write,
  input  logic         job_write_keep,
  input  logic         job_single,
  input  logic [1:0]   job_single_status,
  input  logic [2:0]   job_credit,

  input  logic         wbuf_push,
  input  logic [127:0] wbuf_data,

  output logic         seq_quiet,
  output logic         macro_idle,
  output logic         job_room,
  output logic         lb_room,
  output logic         wbuf_full,
  output logic         wbuf_full_next,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [5:0]   out_id,
  output logic [1:0]   out_status,
  input  logic         out_ready,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_row,
  input  logic         bist_pattern,
  input  logic         bist_expect,
  output logic         bist_mismatch,

  output logic         busy
);

  localparam int LBD = 4 * LINE_BUFFERS + 1;
  localparam int WBD = 4 * LINE_BUFFERS;
  localparam int JW = 59;

  localparam logic [1:0] PH_HEADER = 2'd0;
  localparam logic [1:0] PH_READ = 2'd1;
  localparam logic [1:0] PH_WRITE = 2'd2;
  localparam logic [1:0] PH_SINGLE = 2'd3;

  localparam logic [2:0] LAND_NONE = 3'd0;
  localparam logic [2:0] LAND_SPEC = 3'd1;
  localparam logic [2:0] LAND_WAKE = 3'd2;
  localparam logic [2:0] LAND_READ = 3'd3;
  localparam logic [2:0] LAND_SINGLE = 3'd4;

  if (LINE_BUFFERS < 1 || LINE_BUFFERS > 4) begin : g_check
    $error("LINE_BUFFERS must be 1 to 4");
  end

  // job queue with a bypass from the decide stage
  logic [JW-1:0] job_in;
  logic [JW-1:0] queue_q [2];
  logic [1:0]    queue_count;
  logic          queue_head;
  logic          queue_tail;
  logic          new_valid;
  logic [JW-1:0] new_job;
  logic [2:0]    new_credit;
  logic [1:0]    owed_q;

  assign job_in = {job_way, job_set, job_id, job_header, job_header_data, job_read, job_read_beat,
                   job_read_status, job_write, job_write_keep, job_single, job_single_status, job_credit};

  assign new_valid = queue_count != 2'd0 || job_valid;
  assign new_job = queue_count != 2'd0 ? queue_q[queue_head] : job_in;
  assign new_credit = new_job[2:0];

  // beat sequencer
  logic          active_q;
  logic [JW-1:0] current_q;
  logic [1:0]    phase_q;
  logic [1:0]    beat_q;
  logic          use_new;
  logic [JW-1:0] source;
  logic          source_valid;
  logic [2:0]    src_way;
  logic [5:0]    src_set;
  logic [5:0]    src_id;
  logic          src_header;
  logic [29:0]   src_header_data;
  logic          src_read;
  logic [1:0]    src_read_beat;
  logic [1:0]    src_read_status;
  logic          src_write;
  logic          src_write_keep;
  logic          src_single;
  logic [1:0]    src_single_status;
  logic [1:0]    src_phase;
  logic [1:0]    src_beat;
  logic [1:0]    first_phase;
  logic [1:0]    next_phase;
  logic [1:0]    next_beat;
  logic          next_done;
  logic          credit_ok;
  logic          go;
  logic          start;

  assign use_new = !active_q;
  assign source = use_new ? new_job : current_q;
  assign source_valid = active_q | new_valid;
  assign {src_way, src_set, src_id, src_header, src_header_data, src_read, src_read_beat, src_read_status,
          src_write, src_write_keep, src_single, src_single_status} = source[JW-1:3];

  always_comb begin
    if (src_header) begin
      first_phase = PH_HEADER;
    end else if (src_read) begin
      first_phase = PH_READ;
    end else if (src_write) begin
      first_phase = PH_WRITE;
    end else begin
      first_phase = PH_SINGLE;
    end
  end

  assign src_phase = use_new ? first_phase : phase_q;
  assign src_beat = use_new ? (first_phase == PH_READ ? src_read_beat : 2'd0) : beat_q;

  always_comb begin
    next_done = 1'b0;
    next_phase = src_phase;
    next_beat = src_beat + 2'd1;
    case (src_phase)
      PH_HEADER: begin
        if (src_read) begin
          next_phase = PH_READ;
          next_beat = src_read_beat;
        end else if (src_write) begin
          next_phase = PH_WRITE;
          next_beat = 2'd0;
        end else begin
          next_done = 1'b1;
        end
      end
      PH_READ: begin
        if (src_beat != 2'd3) begin
          next_phase = PH_READ;
        end else if (src_write) begin
          next_phase = PH_WRITE;
          next_beat = 2'd0;
        end else if (src_single) begin
          next_phase = PH_SINGLE;
        end else begin
          next_done = 1'b1;
        end
      end
      PH_WRITE: begin
        next_done = src_beat == 2'd3;
      end
      default: begin
        next_done = 1'b1;
      end
    endcase
  end

  // line buffer credit is taken for the whole response when a job starts
  logic [4:0] claimed_q;
  logic [4:0] wbuf_count;
  logic [4:0] wbuf_count_next;
  logic [1:0] spec_left_q;

  assign credit_ok = !use_new || ({2'd0, claimed_q} + {4'd0, new_credit}) <= 7'(LBD);
  assign go = source_valid
            & credit_ok
            & spec_left_q == 2'd0
            & !bist_active;
  assign start = go & use_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (go) begin
      active_q <= !next_done;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      current_q <= source;
      phase_q <= next_phase;
      beat_q <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (job_valid && !(start && queue_count == 2'd0)) begin
        queue_tail <= !queue_tail;
      end
      if (start && queue_count != 2'd0) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count
                   + {1'b0, job_valid && !(start && queue_count == 2'd0)}
                   - {1'b0, start && queue_count != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && !(start && queue_count == 2'd0)) begin
      queue_q[queue_tail] <= job_in;
    end
  end

  // operations issued but not yet started or resolved
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= 2'd0;
    end else begin
      owed_q <= owed_q + {1'b0, issue} - {1'b0, start} - {1'b0, d_null};
    end
  end

  assign job_room = owed_q < 2'd2;
  assign seq_quiet = !active_q & queue_count == 2'd0 & spec_left_q == 2'd0;

  // speculative reads of a READ's predicted ways
  logic [5:0] spec_set_q;
  logic [1:0] spec_beat_q;
  logic [7:0] spec_mask_q;
  logic [5:0] spec_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_left_q <= 2'd0;
    end else if (issue_read) begin
      spec_left_q <= issue_pred ? 2'd1 : 2'd3;
    end else if (spec_left_q != 2'd0) begin
      spec_left_q <= spec_left_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      spec_set_q <= issue_set;
      spec_beat_q <= 2'd1;
      spec_mask_q <= issue_mask;
      spec_id_q <= issue_id;
    end else if (spec_left_q != 2'd0) begin
      spec_beat_q <= spec_beat_q + 2'd1;
    end
  end

  // next slot operation
  logic [7:0]   slot_ce;
  logic         slot_we;
  logic [7:0]   slot_row;
  logic [2:0]   slot_kind;
  logic [1:0]   slot_status;
  logic [5:0]   slot_id;
  logic [44:0]  slot_header;
  logic         slot_pop;
  logic [127:0] wbuf_head;

  always_comb begin
    slot_ce = 8'd0;
    slot_we = 1'b0;
    slot_row = {src_set, src_beat};
    slot_kind = LAND_NONE;
    slot_status = src_single_status;
    slot_id = src_id;
    slot_header = 45'd0;
    slot_pop = 1'b0;
    if (bist_active) begin
      slot_ce = {8{bist_ce}};
      slot_we = bist_we;
      slot_row = bist_row;
    end else if (issue_read) begin
      slot_ce = issue_mask;
      slot_row = {issue_set, 2'd0};
      slot_kind = LAND_SPEC;
      slot_status = 2'd0;
      slot_id = issue_id;
    end else if (spec_left_q != 2'd0) begin
      slot_ce = spec_mask_q;
      slot_row = {spec_set_q, spec_beat_q};
      slot_kind = LAND_SPEC;
      slot_status = 2'd0;
      slot_id = spec_id_q;
    end else if (go) begin
      case (src_phase)
        PH_HEADER: begin
          slot_kind = LAND_SINGLE;
          slot_status = 2'd0;
          slot_header = {src_way, src_header_data[29:28],
                         src_header_data[28] ? {src_header_data[27:3], src_set, src_header_data[2:0]} : 34'd0,
                         6'd0};
        end
        PH_READ: begin
          slot_ce = 8'b1 << src_way;
          slot_kind = LAND_READ;
          slot_status = src_read_status;
        end
        PH_WRITE: begin
          slot_ce = src_write_keep ? 8'b1 << src_way : 8'd0;
          slot_we = 1'b1;
          slot_pop = 1'b1;
          slot_kind = src_single && src_beat == 2'd0 ? LAND_SINGLE : LAND_NONE;
        end
        default: begin
          slot_kind = LAND_SINGLE;
        end
      endcase
    end
  end

  // write buffer, filled from the request port before the request is issued
  logic [WBD-1:0][127:0] wbuf_q;
  logic [3:0]            wbuf_wr;
  logic [3:0]            wbuf_rd;

  for (genvar i = 0; i < WBD; i++) begin : g_wbuf
    logic         entry_clk;
    logic [127:0] entry_q;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (wbuf_push && wbuf_wr == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wbuf_data;
    end

    assign wbuf_q[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_wr <= 4'd0;
      wbuf_rd <= 4'd0;
      wbuf_count <= 5'd0;
    end else begin
      if (wbuf_push) begin
        wbuf_wr <= wbuf_wr == 4'(WBD - 1) ? 4'd0 : wbuf_wr + 4'd1;
      end
      if (slot_pop) begin
        wbuf_rd <= wbuf_rd == 4'(WBD - 1) ? 4'd0 : wbuf_rd + 4'd1;
      end
      wbuf_count <= wbuf_count_next;
    end
  end

  assign wbuf_count_next = wbuf_count + {4'd0, wbuf_push} - {4'd0, slot_pop};

  always_comb begin
    wbuf_head = '0;
    for (int i = 0; i < WBD; i++) begin
      if (wbuf_rd == 4'(i)) begin
        wbuf_head = wbuf_q[i];
      end
    end
  end
  assign wbuf_full = wbuf_count == 5'(WBD);
  assign wbuf_full_next = wbuf_count_next == 5'(WBD);

  // slot registers, one copy per pin channel
  logic [3:0][7:0]  chan_row_q;
  logic [3:0]       chan_we_q;
  logic [3:0][5:0]  chan_wake_set_q;
  logic [7:0]       slot_ce_q;
  logic [7:0]       hit_read_q;
  logic [7:0]       wake_q;
  logic [7:0]       hit_q;
  logic [7:0]       read_load_q;
  logic [127:0]     write_data_q;
  logic             write_data_load;
  logic             write_data_clk;
  logic [2:0]       s0_kind;
  logic [1:0]       s0_status;
  logic [5:0]       s0_id;
  logic [2:0]       s0_way;
  logic [44:0]      s0_header;
  logic [5:0]       wake_id_q;
  logic             wake_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ce_q <= 8'd0;
      hit_read_q <= 8'd0;
      wake_q <= 8'd0;
      s0_kind <= LAND_NONE;
    end else begin
      slot_ce_q <= slot_ce;
      hit_read_q <= {8{t_read & t_pred}} & t_match & t_mask;
      wake_q <= {8{t_read & t_pred}} & t_match & ~t_mask;
      s0_kind <= slot_kind;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_channel_control
    always_ff @(posedge clk) begin
      chan_row_q[p] <= slot_row;
      chan_we_q[p] <= slot_we;
      if (t_read) begin
        chan_wake_set_q[p] <= t_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    s0_status <= slot_status;
    s0_id <= slot_id;
    s0_way <= src_way;
    s0_header <= slot_header;
    if (t_read) begin
      wake_id_q <= t_id;
    end
  end

  assign write_data_load = bist_active ? bist_we : slot_pop;

  l2_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= bist_active ? {128{bist_pattern}} : wbuf_head;
  end

  assign wake_fire = |(hit_read_q | wake_q);

  // data macros and their pin-channel registers
  logic [7:0][127:0] way_rd;
  logic [7:0][127:0] pin_q;
  logic [7:0]        way_ce;
  logic [7:0]        way_we;

  for (genvar w = 0; w < 8; w++) begin : g_way
    logic       way_clk;
    logic       pin_clk;
    logic [7:0] way_row;
    logic       hit_wake;

    assign hit_wake = hit_read_q[w] | wake_q[w];
    assign way_ce[w] = slot_ce_q[w] | hit_wake;
    assign way_we[w] = chan_we_q[w/2] & !hit_wake;
    assign way_row = hit_wake ? {chan_wake_set_q[w/2], hit_read_q[w], 1'b0} : chan_row_q[w/2];

    l2_clock_gate u_way_gate (
      .clk         (clk),
      .enable      (way_ce[w]),
      .test_enable (scan_en),
      .gated_clk   (way_clk)
    );

    l2_data_ram u_ram (
      .clk          (way_clk),
      .chip_enable  (way_ce[w]),
      .write_enable (way_we[w]),
      .address      (way_row),
      .write_data   (write_data_q),
      .read_data    (way_rd[w])
    );

    l2_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (read_load_q[w]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_q[w] <= way_rd[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_load_q <= 8'd0;
    end else begin
      read_load_q <= way_ce & ~way_we;
    end
  end

  // landing pipeline: pin registers, then way mux into a line buffer
  logic [2:0]  s1_kind;
  logic [1:0]  s1_status;
  logic [5:0]  s1_id;
  logic [2:0]  s1_way;
  logic [44:0] s1_header;
  logic [2:0]  s2_kind;
  logic [1:0]  s2_status;
  logic [5:0]  s2_id;
  logic [44:0] s2_header;
  logic        spec_keep_q;
  logic        wake_keep_q;
  logic        spec_keep_now;
  logic        land;
  logic [127:0] land_data;
  logic [3:0][127:0] pair_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_kind <= LAND_NONE;
      s2_kind <= LAND_NONE;
    end else begin
      s1_kind <= wake_fire ? LAND_WAKE : s0_kind;
      s2_kind <= s1_kind;
    end
  end

  always_ff @(posedge clk) begin
    s1_status <= wake_fire ? 2'd0 : s0_status;
    s1_id <= wake_fire ? wake_id_q : s0_id;
    s1_way <= s0_way;
    s1_header <= s0_header;
    s2_status <= s1_status;
    s2_id <= s1_id;
    s2_header <= s1_header;
  end

  // registered hit way selects the beat
  always_ff @(posedge clk) begin
    if (t_read) begin
      hit_q <= t_match;
    end else if (s1_kind == LAND_READ) begin
      hit_q <= 8'b1 << s1_way;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_data[p] = ({128{hit_q[2*p]}} & pin_q[2*p]) | ({128{hit_q[2*p+1]}} & pin_q[2*p+1]);
  end

  assign land_data = s2_kind == LAND_SINGLE ? {83'd0, s2_header}
                                           : pair_data[0] | pair_data[1] | pair_data[2] | pair_data[3];

  always_ff @(posedge clk) begin
    if (d_read) begin
      spec_keep_q <= d_spec_keep;
      wake_keep_q <= d_hw_keep;
    end
  end

  // the first speculative beat lands while its READ is still in the decide stage
  assign spec_keep_now = d_read ? d_spec_keep : spec_keep_q;
  assign land = (s2_kind == LAND_SPEC && spec_keep_now)
              || (s2_kind == LAND_WAKE && wake_keep_q)
              || s2_kind == LAND_READ
              || s2_kind == LAND_SINGLE;

  // line buffers, released beat by beat
  logic [LBD-1:0][127:0] lb_data;
  logic [LBD-1:0][7:0]   lb_tag;
  logic [4:0]            lb_wr;
  logic [4:0]            lb_rd;
  logic [4:0]            lb_count;
  logic                  lb_pop;

  for (genvar i = 0; i < LBD; i++) begin : g_lb
    logic         entry_clk;
    logic [127:0] data_q;
    logic [7:0]   tag_q;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (land && lb_wr == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= land_data;
      tag_q <= {s2_id, s2_status};
    end

    assign lb_data[i] = data_q;
    assign lb_tag[i] = tag_q;
  end

  assign lb_pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_wr <= 5'd0;
      lb_rd <= 5'd0;
      lb_count <= 5'd0;
    end else begin
      if (land) begin
        lb_wr <= lb_wr == 5'(LBD - 1) ? 5'd0 : lb_wr + 5'd1;
      end
      if (lb_pop) begin
        lb_rd <= lb_rd == 5'(LBD - 1) ? 5'd0 : lb_rd + 5'd1;
      end
      lb_count <= lb_count + {4'd0, land} - {4'd0, lb_pop};
    end
  end

  assign out_valid = lb_count != 5'd0;
  always_comb begin
    out_data = '0;
    {out_id, out_status} = '0;
    for (int i = 0; i < LBD; i++) begin
      if (lb_rd == 5'(i)) begin
        out_data = lb_data[i];
        {out_id, out_status} = lb_tag[i];
      end
    end
  end

  // beats landed, in flight or promised
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed_q <= 5'd0;
    end else begin
      claimed_q <= claimed_q
                 + (issue_read ? 5'd4 : 5'd0)
                 + (start ? {2'd0, new_credit} : 5'd0)
                 - {4'd0, lb_pop}
                 - (d_read && d_release ? 5'd3 : 5'd0);
    end
  end

  assign lb_room = claimed_q <= 5'(LBD - 4);

  // memory test compare on the pin registers, registered in each channel
  logic [7:0] way_mismatch_q;

  for (genvar w = 0; w < 8; w++) begin : g_bist
    always_ff @(posedge clk) begin
      way_mismatch_q[w] <= |(pin_q[w] ^ {128{bist_expect}});
    end
  end

  assign bist_mismatch = |way_mismatch_q;

  assign macro_idle = seq_quiet
                    & slot_ce_q == 8'd0
                    & !wake_fire
                    & s0_kind == LAND_NONE
                    & s1_kind == LAND_NONE
                    & s2_kind == LAND_NONE
                    & owed_q == 2'd0;
  assign busy = !macro_idle | lb_count != 5'd0 | wbuf_count != 5'd0 | claimed_q != 5'd0;

endmodule
