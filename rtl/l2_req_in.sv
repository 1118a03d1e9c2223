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
  logic [BW-1:0] main_q;
  logic [BW-1:0] skid_q;
  logic [BW-1:0] port_beat;
  logic [BW-1:0] head_beat;
  logic [1:0]    port_burst_q;
  logic [1:0]    head_burst_q;
  logic [2:0]    slice_q;
  logic          flush_first_q;

  logic          port_fire;
  logic          head_valid;
  logic [39:6]   head_addr;
  logic [3:0]    head_opcode;
  logic [5:0]    head_id;
  logic [127:0]  head_data;
  logic          head_first;
  logic          head_read;
  logic          head_multi;
  logic          request_ready;
  logic          flush_ready;
  logic          request_go;
  logic          flush_go;
  logic          drain;
  logic          taken;
  logic          main_load;
  logic          skid_load;
  logic          main_next;
  logic          skid_next;
  logic [BW-1:0] main_d;
  logic [1:0]    port_burst_next;
  logic          main_clk;
  logic          skid_clk;

  // port and head of the stage
  assign req_ready = ready_q & rst_n;
  assign port_fire = req_valid & req_ready;
  assign port_beat = {req_addr[39:6], req_opcode, req_id, req_data};
  assign head_beat = main_valid ? main_q : port_beat;
  assign head_valid = main_valid | port_fire;
  assign {head_addr, head_opcode, head_id, head_data} = head_beat;
  assign head_set = head_addr[14:9];
  assign head_first = head_burst_q == 2'd0;
  assign head_read = head_opcode == OP_READ;
  assign head_multi = head_opcode == OP_WRITE || head_opcode == OP_FILL;

  // issue checks: tag port, same-set hold, job and buffer room
  assign request_ready = issue_enable
                       & job_room
                       & !t_writes
                       & !(e_valid & e_writes & e_set == head_set)
                       & (!head_read | (pipe_empty & seq_quiet & lb_room))
                       & (!head_multi | wbuf_room);

  assign flush_ready = issue_enable
                     & flush_valid
                     & job_room
                     & !t_writes
                     & !(e_valid & e_writes & e_set == flush_set);

  // flush operations and requests take turns when both can go
  assign flush_go = flush_ready & (flush_first_q | !(head_valid & head_first & request_ready));
  assign request_go = head_valid & head_first & request_ready & !flush_go;
  assign drain = head_valid & !head_first & wbuf_room;
  assign taken = request_go | drain;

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

  assign wbuf_push = (request_go & head_multi) | drain;
  assign wbuf_data = head_data;

  // two entries, the head drives issue
  always_comb begin
    main_next = main_valid;
    skid_next = skid_valid;
    main_load = 1'b0;
    skid_load = 1'b0;
    main_d = port_beat;
    if (main_valid) begin
      if (taken) begin
        if (skid_valid) begin
          main_load = 1'b1;
          main_d = skid_q;
          skid_next = port_fire;
          skid_load = port_fire;
        end else begin
          main_next = port_fire;
          main_load = port_fire;
        end
      end else if (port_fire) begin
        skid_next = 1'b1;
        skid_load = 1'b1;
      end
    end else begin
      main_next = port_fire & !taken;
      main_load = port_fire & !taken;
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

  // beats still to come at the port for a write or fill
  always_comb begin
    port_burst_next = port_burst_q;
    if (port_fire) begin
      if (port_burst_q != 2'd0) begin
        port_burst_next = port_burst_q - 2'd1;
      end else if (req_opcode == OP_WRITE || req_opcode == OP_FILL) begin
        port_burst_next = 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      port_burst_q <= 2'd0;
      head_burst_q <= 2'd0;
      flush_first_q <= 1'b0;
    end else begin
      main_valid <= main_next;
      skid_valid <= skid_next;
      ready_q <= !skid_next & (accept_enable | port_burst_next != 2'd0);
      port_burst_q <= port_burst_next;
      if (request_go & head_multi) begin
        head_burst_q <= 2'd3;
      end else if (drain) begin
        head_burst_q <= head_burst_q - 2'd1;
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

  assign stopped = !main_valid & !skid_valid & port_burst_q == 2'd0 & head_burst_q == 2'd0;
  assign busy = !stopped;

endmodule
