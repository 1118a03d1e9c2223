module l2_req_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   req_opcode,
  input  logic [5:0]   req_id,
  input  logic [127:0] req_data,

  input  logic         accept_enable,
  input  logic         issue_enable,

  input  logic         e_valid,
  input  logic         e_writes,
  input  logic [5:0]   e_set,
  input  logic         t_writes,
  input  logic         pipe_empty,
  input  logic         seq_quiet,
  input  logic         job_room,
  input  logic         lb_room,
  input  logic         wbuf_room,

  input  logic         flush_valid,
  input  logic [5:0]   flush_set,
  input  logic [2:0]   flush_way,
  output logic         flush_taken,

  output logic [5:0]   head_set,
  output logic         issue,
  output logic         issue_flush,
  output logic         issue_read,
  output logic [3:0]   issue_opcode,
  output logic [24:0]  issue_tag,
  output logic [5:0]   issue_set,
  output logic [2:0]   issue_slice,
  output logic [5:0]   issue_id,
  output logic [2:0]   issue_way,

  output logic         wbuf_push,
  output logic [127:0] wbuf_data,

  output logic         stopped,
  output logic         busy
);

  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_FILL = 4'd2;

  localparam int BW = 34 + 4 + 6 + 128;

  logic          ready_q;
  logic          main_valid;
  logic          skid_valid;
  logic          skid_data;
  logic [BW-1:0] main_q;
  logic [BW-1:0] skid_q;
  logic [BW-1:0] port_beat;
  logic [1:0]    port_burst_q;
  logic [2:0]    collected_q;
  logic [2:0]    slice_q;
  logic          flush_first_q;

  logic          port_fire;
  logic          port_data;
  logic [39:6]   head_addr;
  logic [3:0]    head_opcode;
  logic [5:0]    head_id;
  logic [127:0]  head_data;
  logic [127:0]  skid_beat_data;
  logic          head_read;
  logic          head_multi;
  logic          head_ready;
  logic          request_ready;
  logic          flush_ready;
  logic          request_go;
  logic          flush_go;
  logic          push_first;
  logic          push_skid;
  logic          main_load;
  logic          skid_load;
  logic          main_next;
  logic          skid_next;
  logic          skid_data_next;
  logic [BW-1:0] main_d;
  logic [1:0]    port_burst_next;
  logic          main_clk;
  logic          skid_clk;

  // port
  assign req_ready = ready_q & rst_n;
  assign port_fire = req_valid & req_ready;
  assign port_data = port_burst_q != 2'd0;
  assign port_beat = {req_addr[39:6], req_opcode, req_id, req_data};

  always_comb begin
    port_burst_next = port_burst_q;
    if (port_fire) begin
      if (port_data) begin
        port_burst_next = port_burst_q - 2'd1;
      end else if (req_opcode == OP_WRITE || req_opcode == OP_FILL) begin
        port_burst_next = 2'd3;
      end
    end
  end

  // The first beat of a request waits in the main entry. The data beats of a WRITE or
  // FILL pass through the skid entry into the write buffer, and the request is issued
  // once its four beats are held, so a request cut off by BIST start stays out of the pipeline.
  assign {head_addr, head_opcode, head_id, head_data} = main_q;
  assign skid_beat_data = skid_q[127:0];
  assign head_set = head_addr[14:9];
  assign head_read = head_opcode == OP_READ;
  assign head_multi = head_opcode == OP_WRITE || head_opcode == OP_FILL;
  assign head_ready = main_valid & (!head_multi | collected_q == 3'd4);

  assign push_first = main_valid & head_multi & collected_q == 3'd0 & wbuf_room;
  assign push_skid = skid_valid & skid_data & collected_q != 3'd0 & wbuf_room;
  assign wbuf_push = push_first | push_skid;
  assign wbuf_data = push_first ? head_data : skid_beat_data;

  // issue checks: tag port, same-set hold, job and line buffer room
  assign request_ready = issue_enable
                       & job_room
                       & !t_writes
                       & !(e_valid & e_writes & e_set == head_set)
                       & (!head_read | (pipe_empty & seq_quiet & lb_room));

  assign flush_ready = issue_enable
                     & flush_valid
                     & job_room
                     & !t_writes
                     & !(e_valid & e_writes & e_set == flush_set);

  // flush operations and requests take turns when both can go
  assign flush_go = flush_ready & (flush_first_q | !(head_ready & request_ready));
  assign request_go = head_ready & request_ready & !flush_go;

  assign issue = request_go | flush_go;
  assign issue_flush = flush_go;
  assign issue_read = request_go & head_read;
  assign issue_opcode = head_opcode;
  assign issue_tag = head_addr[39:15];
  assign issue_set = flush_go ? flush_set : head_set;
  assign issue_slice = flush_go ? slice_q : head_addr[8:6];
  assign issue_id = flush_go ? 6'd63 : head_id;
  assign issue_way = flush_way;
  assign flush_taken = flush_go;

  // two entries
  always_comb begin
    main_next = main_valid;
    skid_next = skid_valid;
    skid_data_next = skid_data;
    main_load = 1'b0;
    skid_load = 1'b0;
    main_d = port_beat;
    if (request_go) begin
      if (skid_valid) begin
        main_load = 1'b1;
        main_d = skid_q;
        skid_next = port_fire;
        skid_load = port_fire;
        skid_data_next = port_data;
      end else begin
        main_next = port_fire;
        main_load = port_fire;
      end
    end else if (!main_valid) begin
      main_next = port_fire;
      main_load = port_fire;
    end else if (push_skid || !skid_valid) begin
      skid_next = port_fire;
      skid_load = port_fire;
      skid_data_next = port_data;
    end
  end

  l2_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  l2_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= main_d;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= port_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= 1'b0;
      ready_q <= 1'b0;
      port_burst_q <= 2'd0;
      collected_q <= 3'd0;
      flush_first_q <= 1'b0;
    end else begin
      main_valid <= main_next;
      skid_valid <= skid_next;
      skid_data <= skid_data_next;
      ready_q <= !skid_next & accept_enable;
      port_burst_q <= port_burst_next;
      if (request_go) begin
        collected_q <= 3'd0;
      end else if (wbuf_push) begin
        collected_q <= collected_q + 3'd1;
      end
      if (flush_go) begin
        flush_first_q <= 1'b0;
      end else if (request_go) begin
        flush_first_q <= 1'b1;
      end
    end
  end

  // Flush writebacks carry this slice's address bits, which only requests bring in.
  // No line can be dirty before a request has reached the slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_q <= 3'd0;
    end else if (request_go) begin
      slice_q <= head_addr[8:6];
    end
  end

  // nothing left that could be issued: a request cut off mid-burst is parked
  assign stopped = !main_valid | (head_multi & collected_q != 3'd4 & !skid_valid & !push_first);
  assign busy = main_valid | skid_valid | port_burst_q != 2'd0;

endmodule
