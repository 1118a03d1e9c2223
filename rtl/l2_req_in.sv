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
  input  logic         wbuf_full,
  input  logic         wbuf_full_next,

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

  localparam int HW = 34 + 4 + 6;

  // port register
  logic          ready_q;
  logic          in_valid;
  logic          in_data;
  logic [HW-1:0] in_header;
  logic [127:0]  in_beat;
  logic          in_clk;
  logic [1:0]    port_burst_q;
  logic          port_fire;
  logic          in_move;
  logic          in_next;
  logic          use_in;
  logic          in_issue;
  logic          queue_pop;

  // request headers waiting for issue, oldest first
  logic [1:0][HW-1:0] queue_q;
  logic [1:0][2:0]    beats_q;
  logic [1:0]         queue_count;
  logic               header_push;
  logic               header_room;
  logic [1:0]         queue_next;
  logic               tail_next;
  logic               tail_now;
  logic [2:0]         slice_q;
  logic [1:0]         flush_turns_q;
  logic               walk_turn;

  logic [39:6]   head_addr;
  logic [3:0]    head_opcode;
  logic [5:0]    head_id;
  logic          head_valid;
  logic          head_read;
  logic          head_multi;
  logic          head_ready;
  logic          in_multi;
  logic          request_ready;
  logic          flush_ready;
  logic          request_go;
  logic          flush_go;

  assign req_ready = ready_q;
  assign port_fire = req_valid & ready_q;

  // The gate opens on the ready register alone and the register loads the pins whether or not
  // req_valid is high. Ready is high only while the held beat leaves, so nothing is lost.
  l2_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_header <= {req_addr[39:6], req_opcode, req_id};
    in_beat <= req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_burst_q <= 2'd0;
      in_data <= 1'b0;
    end else if (port_fire) begin
      in_data <= port_burst_q != 2'd0;
      if (port_burst_q != 2'd0) begin
        port_burst_q <= port_burst_q - 2'd1;
      end else if (req_opcode == OP_WRITE || req_opcode == OP_FILL) begin
        port_burst_q <= 2'd3;
      end
    end
  end

  // A beat leaves the port register when the header queue and the write buffer can
  // take their parts. Data beats go to the write buffer only.
  assign in_multi = in_header[9:6] == OP_WRITE || in_header[9:6] == OP_FILL;
  // A READ, EVICT or INVALIDATE arriving at an empty queue is issued straight from the
  // port register, so the predictor is read in the cycle after acceptance.
  assign use_in = queue_count == 2'd0;
  assign in_issue = request_go & use_in;
  assign queue_pop = request_go & !use_in;
  assign header_room = queue_count != 2'd2 || queue_pop;
  assign in_move = in_valid
                 & !in_issue
                 & (in_data | header_room)
                 & (!(in_data | in_multi) | !wbuf_full);
  assign header_push = in_move & !in_data;
  assign wbuf_push = in_move & (in_data | in_multi);
  assign wbuf_data = in_beat;
  assign in_next = port_fire | (in_valid & !in_move & !in_issue);
  assign queue_next = queue_count + {1'b0, header_push} - {1'b0, queue_pop};
  assign tail_next = queue_next == 2'd2;
  assign tail_now = queue_count == 2'd2;

  // Ready stays high while the beat in the port register is sure to move on in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_valid <= in_next;
      ready_q <= accept_enable & (!in_next | (queue_next != 2'd2 & !wbuf_full_next));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      beats_q <= '0;
    end else begin
      queue_count <= queue_next;
      if (queue_pop) begin
        queue_q[0] <= queue_q[1];
        beats_q[0] <= beats_q[1];
        beats_q[1] <= 3'd0;
      end
      if (header_push) begin
        queue_q[tail_next] <= in_header;
        beats_q[tail_next] <= {2'd0, in_multi};
      end else if (wbuf_push) begin
        beats_q[tail_next] <= beats_q[tail_now] + 3'd1;
      end
    end
  end

  // head of the queue
  assign {head_addr, head_opcode, head_id} = use_in ? in_header : queue_q[0];
  assign head_valid = use_in ? in_valid & !in_data : 1'b1;
  assign head_set = head_addr[14:9];
  assign head_read = head_opcode == OP_READ;
  assign head_multi = head_opcode == OP_WRITE || head_opcode == OP_FILL;
  assign head_ready = head_valid & (!head_multi | (!use_in & beats_q[0] == 3'd4));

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

  // A waiting request and the walk take strict turns, each holding the other off
  // while its turn lasts even if it cannot issue yet. A READ issues only into an
  // empty pipeline, so a walk free to use every slot would hold READs off for good.
  // The walk's turn is two flush operations, because a READ stream leaves it only
  // one slot per READ and a shrink would otherwise last 256 READs.
  assign walk_turn = flush_turns_q != 2'd0;
  assign flush_go = flush_ready & (walk_turn | !head_ready);
  assign request_go = head_ready & request_ready & !(walk_turn & flush_valid);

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_turns_q <= 2'd0;
    end else if (request_go) begin
      flush_turns_q <= 2'd2;
    end else if (flush_go && walk_turn) begin
      flush_turns_q <= flush_turns_q - 2'd1;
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

  // Nothing left that could be issued, and the port closed, since a beat accepted at the
  // edge that lowers ready is still on its way in. A request cut off mid-burst is parked.
  assign stopped = !ready_q & !in_valid & (use_in | (head_multi & beats_q[0] != 3'd4 & queue_count == 2'd1));
  assign busy = in_valid | !use_in | port_burst_q != 2'd0;

endmodule
