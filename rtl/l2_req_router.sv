module l2_req_router #(
  parameter int EXPECT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         port_open,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [3:0]   req_opcode,
  input  logic [5:0]   req_id,
  input  logic [127:0] req_data,

  input  logic [7:0]   slice_enable,
  output logic [7:0]   slice_req_valid,
  input  logic [7:0]   slice_req_ready,
  output logic [7:0][177:0] slice_req_beat,

  output logic [7:0]   slice_wake,
  output logic [7:0]   request_inflight,
  output logic [7:0]   request_sent,
  output logic [7:0]   expect_push,
  output logic [1:0]   expect_kind,
  input  logic [7:0]   expect_pop
);

  localparam logic [3:0] OPCODE_READ  = 4'd0;
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_FILL  = 4'd2;
  localparam int         COUNT_BITS   = $clog2(EXPECT_DEPTH + 1);

  logic [177:0]          port_beat;
  logic                  port_valid;
  logic                  port_ready;
  logic [2:0]            port_slice;
  logic [3:0]            port_opcode;
  logic [5:0]            port_id;
  logic                  port_first;
  logic                  port_solicited;
  logic                  port_stall;
  logic                  port_move;
  logic [1:0]            beats_left;
  logic [COUNT_BITS-1:0] expect_count [8];

  logic [7:0]            route_dest;
  logic [186:0]          route_in;
  logic [186:0]          route_out;
  logic                  route_in_ready;
  logic                  route_valid;
  logic                  route_ready;
  logic [7:0]            route_out_valid;
  logic [7:0]            route_out_ready;
  logic [178:0]          route_beat;
  logic [7:0]            crossing_valid;
  logic [7:0]            edge_valid;
  logic [7:0]            edge_ready;
  logic [7:0]            edge_first;

  // port register; its ready register opens one edge after the port-open flag
  l2_pipe_stage #(
    .WIDTH       (178),
    .IN_PIN      (1'b1),
    .READY_RESET (1'b0),
    .GATE_GROUP  (20)
  ) u_port_stage (
    .clk        (clk),
    .rst_n      (port_rst_n),
    .scan_en    (scan_en),
    .in_open    (port_open),
    .in_running (1'b1),
    .in_valid   (req_valid),
    .in_ready   (req_ready),
    .in_data    ({req_addr, req_opcode, req_id, req_data}),
    .out_valid  (port_valid),
    .out_ready  (port_ready),
    .out_data   (port_beat)
  );

  // slice decode and request framing
  assign port_slice     = port_beat[146:144];
  assign port_opcode    = port_beat[137:134];
  assign port_id        = port_beat[133:128];
  assign port_first     = beats_left == 2'd0;
  assign port_solicited = port_id != 6'd63;

  // hold a new request while its slice has a full table of expected responses
  assign port_stall = port_first && port_solicited && (expect_count[port_slice] == COUNT_BITS'(EXPECT_DEPTH));
  assign port_ready = route_in_ready && !port_stall;
  assign port_move  = port_valid && port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 2'd0;
    end else if (port_move) begin
      if (port_first) begin
        beats_left <= (port_opcode == OPCODE_WRITE || port_opcode == OPCODE_FILL) ? 2'd3 : 2'd0;
      end else begin
        beats_left <= beats_left - 2'd1;
      end
    end
  end

  // expected responses per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_push <= 8'd0;
      expect_kind <= 2'd0;
    end else begin
      expect_push <= 8'd0;
      if (port_move && port_first && port_solicited) begin
        expect_push[port_slice] <= 1'b1;
        expect_kind             <= {port_opcode == OPCODE_FILL, port_opcode == OPCODE_READ};
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_expect
    logic count_up;

    assign count_up = port_move && port_first && port_solicited && port_slice == 3'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expect_count[s] <= '0;
      end else if (count_up && !expect_pop[s]) begin
        expect_count[s] <= expect_count[s] + 1'b1;
      end else if (!count_up && expect_pop[s]) begin
        expect_count[s] <= expect_count[s] - 1'b1;
      end
    end
  end

  // router register
  always_comb begin
    route_dest             = 8'd0;
    route_dest[port_slice] = 1'b1;
  end

  assign route_in = {route_dest, port_first, port_beat};

  l2_pipe_stage #(
    .WIDTH (187)
  ) u_route_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_open    (1'b1),
    .in_running (1'b1),
    .in_valid   (port_valid && !port_stall),
    .in_ready   (route_in_ready),
    .in_data    (route_in),
    .out_valid  (route_valid),
    .out_ready  (route_ready),
    .out_data   (route_out)
  );

  assign route_beat      = route_out[178:0];
  assign route_out_valid = route_out[186:179] & {8{route_valid}};
  assign route_ready     = |(route_out[186:179] & route_out_ready);
  assign slice_wake      = route_out_valid;

  // west column: the router register feeds the slice edge register
  for (genvar s = 0; s < 4; s++) begin : g_west
    logic [178:0] edge_beat;

    l2_pipe_stage #(
      .WIDTH   (179),
      .OUT_PIN (1'b1)
    ) u_req_edge (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_open    (1'b1),
      .in_running (1'b1),
      .in_valid   (route_out_valid[s]),
      .in_ready   (route_out_ready[s]),
      .in_data    (route_beat),
      .out_valid  (edge_valid[s]),
      .out_ready  (edge_ready[s]),
      .out_data   (edge_beat)
    );

    assign crossing_valid[s] = 1'b0;
    assign edge_first[s]     = edge_beat[178];
    assign slice_req_beat[s] = edge_beat[177:0];
  end

  // east column: one more register in the center channel
  for (genvar s = 4; s < 8; s++) begin : g_east
    logic [178:0] crossing_beat;
    logic         crossing_ready;
    logic [178:0] edge_beat;

    l2_pipe_stage #(
      .WIDTH (179)
    ) u_req_crossing (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_open    (1'b1),
      .in_running (1'b1),
      .in_valid   (route_out_valid[s]),
      .in_ready   (route_out_ready[s]),
      .in_data    (route_beat),
      .out_valid  (crossing_valid[s]),
      .out_ready  (crossing_ready),
      .out_data   (crossing_beat)
    );

    l2_pipe_stage #(
      .WIDTH   (179),
      .OUT_PIN (1'b1)
    ) u_req_edge (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_open    (1'b1),
      .in_running (1'b1),
      .in_valid   (crossing_valid[s]),
      .in_ready   (crossing_ready),
      .in_data    (crossing_beat),
      .out_valid  (edge_valid[s]),
      .out_ready  (edge_ready[s]),
      .out_data   (edge_beat)
    );

    assign edge_first[s]     = edge_beat[178];
    assign slice_req_beat[s] = edge_beat[177:0];
  end

  // a beat moves to the slice only in a cycle in which its clock runs
  assign slice_req_valid  = edge_valid & slice_enable;
  assign edge_ready       = slice_req_ready & slice_enable;
  assign request_inflight = edge_valid | crossing_valid;
  assign request_sent     = slice_req_valid & slice_req_ready & edge_first;

endmodule
