module l2_clock_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       scan_mode,

  output logic [7:0] slice_rst_n,
  output logic       port_open,
  input  logic [7:0] slice_req_ready,

  input  logic       force_on,
  input  logic [7:0] control_wake,
  input  logic [7:0] request_wake,
  input  logic [7:0] request_inflight,
  input  logic [7:0] request_sent,
  input  logic [7:0] response_done,
  input  logic [7:0] beat_moved,
  input  logic [7:0] slice_busy,
  input  logic [7:0] slice_rsp_valid,

  output logic [7:0] request_enable,
  output logic [7:0] response_enable,
  output logic [7:0] slice_clk
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic [7:0] slice_reset_q;
  logic [2:0] init_delay;
  logic       init_done;

  // one reset register per slice, placed beside it
  always_ff @(posedge clk) begin
    slice_reset_q <= {8{rst_n}};
  end

  assign slice_rst_n = slice_reset_q | {8{scan_mode}};

  // The request port stays closed until every slice has finished its tag walk. Before the
  // port opens only the walk holds a slice's req_ready low: the core side of the registers
  // holds a BIST or PARITY_INJECT command until port_open (l2_apb_regs), and control words
  // never lower req_ready, so every req_ready high at once is the end of the walks. Busy is
  // not waited for, because a shrink delivered after the reset keeps it high for hundreds
  // of cycles and the slice takes requests alongside a shrink.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_delay <= 3'd0;
      init_done  <= 1'b0;
    end else if (&slice_reset_q) begin
      if (init_delay != 3'd7) begin
        init_delay <= init_delay + 3'd1;
      end else if (&slice_req_ready) begin
        init_done <= 1'b1;
      end
    end
  end

  assign port_open = init_done;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [5:0] outstanding;
    logic [2:0] hold;
    logic       enable_next;
    logic       enable_q;
    logic       request_enable_q;
    logic       response_enable_q;

    // requests sent and not yet answered in full; saturates so that a stray count keeps the clock on
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= 6'd0;
      end else if (request_sent[s] && !response_done[s]) begin
        if (outstanding != 6'h3f) begin
          outstanding <= outstanding + 6'd1;
        end
      end else if (!request_sent[s] && response_done[s]) begin
        if (outstanding != 6'd0 && outstanding != 6'h3f) begin
          outstanding <= outstanding - 6'd1;
        end
      end
    end

    // cycles left after the last beat in either direction
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= 3'd0;
      end else if (beat_moved[s]) begin
        hold <= HOLD_CYCLES;
      end else if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end
    end

    assign enable_next = force_on
                      || !init_done
                      || !slice_reset_q[s]
                      || control_wake[s]
                      || request_wake[s]
                      || request_inflight[s]
                      || request_sent[s]
                      || outstanding != 6'd0
                      || beat_moved[s]
                      || hold != 3'd0
                      || slice_busy[s]
                      || slice_rsp_valid[s];

    // the clock runs through reset so that the slice sees its synchronous reset
    // the copies beside the slice ports are equal to the gate enable and qualify every transfer with it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q          <= 1'b1;
        request_enable_q  <= 1'b1;
        response_enable_q <= 1'b1;
      end else begin
        enable_q          <= enable_next;
        request_enable_q  <= enable_next;
        response_enable_q <= enable_next;
      end
    end

    l2_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (enable_q),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[s])
    );

    assign request_enable[s]  = request_enable_q;
    assign response_enable[s] = response_enable_q;
  end

endmodule
