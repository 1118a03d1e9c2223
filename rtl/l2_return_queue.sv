module l2_return_queue #(
  parameter int EXPECT_DEPTH = 16,
  parameter bit CROSSING     = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         expect_push,
  input  logic [1:0]   expect_kind,
  output logic         expect_pop,
  output logic         response_done,

  input  logic         slice_enable,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [127:0] rsp_data,
  input  logic [5:0]   rsp_id,
  input  logic [1:0]   rsp_status,

  output logic         out_valid,
  output logic         out_valid_next,
  input  logic         out_ready,
  output logic [135:0] out_beat,
  output logic         out_last
);

  localparam int         ENTRIES       = 6;
  localparam int         POINTER_BITS  = $clog2(EXPECT_DEPTH);
  localparam logic [1:0] STATUS_OKAY   = 2'd0;
  localparam logic [1:0] STATUS_DIRTY  = 2'd2;
  localparam int         KIND_READ     = 0;
  localparam int         KIND_FILL     = 1;

  logic [POINTER_BITS:0]   expect_write;
  logic [POINTER_BITS:0]   expect_read;
  logic [1:0]              expect_table [EXPECT_DEPTH];
  logic                    expect_clk;
  logic                    expect_valid;
  logic [1:0]              expect_head;

  logic                    slice_valid;
  logic                    slice_ready;
  logic                    in_valid;
  logic [135:0]            in_beat;
  logic [127:0]            in_data;
  logic [5:0]              in_id;
  logic [1:0]              in_status;
  logic                    in_fire;
  logic                    first_beat;
  logic                    unsolicited;
  logic                    use_expect;
  logic                    header_dirty;
  logic [2:0]              beats_left;
  logic [2:0]              beats_after;
  logic                    last_beat;

  logic [ENTRIES-1:0]      write_select;
  logic [ENTRIES-1:0]      read_select;
  logic [ENTRIES-1:0]      last_select;
  logic [ENTRIES-1:0]      entry_last;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic                    ready_q;
  logic                    valid_q;
  logic                    out_fire;
  logic [136:0]            entry [ENTRIES];
  logic [135:0]            head;

  // a beat leaves the slice only in a cycle in which its clock runs
  assign slice_valid = rsp_valid && slice_enable;
  assign rsp_ready   = slice_ready && slice_enable;

  // the crossing register loads from the slice only while its clock runs, and moves its skid beat on without it
  if (CROSSING) begin : g_crossing
    l2_pipe_stage #(
      .WIDTH  (136),
      .IN_PIN (1'b1)
    ) u_rsp_crossing (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_open    (1'b1),
      .in_running (slice_enable),
      .in_valid   (slice_valid),
      .in_ready   (slice_ready),
      .in_data    ({rsp_status, rsp_id, rsp_data}),
      .out_valid  (in_valid),
      .out_ready  (ready_q),
      .out_data   (in_beat)
    );
  end else begin : g_direct
    assign in_valid    = slice_valid;
    assign slice_ready = ready_q;
    assign in_beat     = {rsp_status, rsp_id, rsp_data};
  end

  assign in_status = in_beat[135:134];
  assign in_id     = in_beat[133:128];
  assign in_data   = in_beat[127:0];

  // expected response kinds, in request order
  l2_clock_gate u_expect_gate (
    .clk         (clk),
    .enable      (expect_push),
    .test_enable (scan_en),
    .gated_clk   (expect_clk)
  );

  always_ff @(posedge expect_clk) begin
    expect_table[expect_write[POINTER_BITS-1:0]] <= expect_kind;
  end

  assign expect_valid = expect_write != expect_read;
  assign expect_head  = expect_table[expect_read[POINTER_BITS-1:0]];

  // response framing
  assign in_fire      = in_valid && ready_q;
  assign first_beat   = beats_left == 3'd0;
  assign unsolicited  = in_id == 6'd63;
  assign use_expect   = !unsolicited && expect_valid;
  assign header_dirty = in_data[41] && in_data[40];

  always_comb begin
    if (!first_beat) begin
      beats_after = beats_left - 3'd1;
    end else if (in_status == STATUS_DIRTY) begin
      beats_after = 3'd3;
    end else if (in_status == STATUS_OKAY && use_expect && expect_head[KIND_READ]) begin
      beats_after = 3'd3;
    end else if (in_status == STATUS_OKAY && header_dirty && (unsolicited || (use_expect && expect_head[KIND_FILL]))) begin
      beats_after = 3'd4;
    end else begin
      beats_after = 3'd0;
    end
  end

  assign last_beat = beats_after == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_write  <= '0;
      expect_read   <= '0;
      beats_left    <= 3'd0;
      expect_pop    <= 1'b0;
      response_done <= 1'b0;
    end else begin
      if (expect_push) begin
        expect_write <= expect_write + 1'b1;
      end
      if (in_fire && first_beat && use_expect) begin
        expect_read <= expect_read + 1'b1;
      end
      if (in_fire) begin
        beats_left <= beats_after;
      end
      expect_pop    <= in_fire && first_beat && use_expect;
      response_done <= in_fire && last_beat && !unsolicited;
    end
  end

  // beat entries
  assign out_fire   = valid_q && out_ready;
  assign count_next = count + {2'd0, in_fire} - {2'd0, out_fire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select  <= ENTRIES'(1);
      last_select  <= ENTRIES'(1);
      count        <= 3'd0;
      ready_q      <= 1'b0;
      valid_q      <= 1'b0;
    end else begin
      if (in_fire) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (out_fire) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
        last_select <= {last_select[ENTRIES-2:0], last_select[ENTRIES-1]};
      end
      count   <= count_next;
      ready_q <= count_next != 3'(ENTRIES);
      valid_q <= count_next != 3'd0;
    end
  end

  // An entry loaded from the slice pin is clocked whenever it is next, the queue has room and
  // the slice clock runs, and takes the pins whether or not rsp_valid is high. The entry at the
  // write pointer is free, so a beat that is not valid only lands in an empty entry. An entry
  // loaded from the crossing register is clocked only when it takes a beat.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic         entry_enable;
    logic [136:0] entry_q;

    if (CROSSING) begin : g_loaded
      assign entry_enable = in_fire && write_select[i];
    end else begin : g_open
      assign entry_enable = write_select[i] && ready_q && slice_enable;
    end

    l2_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {last_beat, in_status, in_id, in_data};
    end

    assign entry[i]      = entry_q;
    assign entry_last[i] = entry_q[136];
  end

  // head of the queue; the last-beat flag has a pointer of its own, off the wide read select
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | (entry[i][135:0] & {136{read_select[i]}});
    end
  end

  assign out_valid      = valid_q;
  assign out_valid_next = count_next != 3'd0;
  assign out_beat       = head;
  assign out_last       = |(last_select & entry_last);

endmodule
