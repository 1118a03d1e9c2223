module l2_apb_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pclk,
  input  logic            prst_n,
  input  logic            core_reset_seen_n,
  input  logic            port_open,
  input  logic            scan_en,

  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,

  output logic            ctl_pred_enable,
  output logic [1:0]      ctl_capacity_mode,
  output logic [15:0]     ctl_window,
  output logic [15:0]     ctl_shrink_hits,
  output logic [15:0]     ctl_grow_margin,
  output logic [7:0]      ctl_hold_windows,
  output logic [7:0]      ctl_retry_windows,
  output logic [7:0]      ctl_bist_start,
  output logic [7:0]      ctl_parity_inject,
  output logic [2:0]      ctl_parity_way,
  output logic            cg_force_on,
  output logic [7:0]      control_wake,

  input  logic [7:0][31:0] sts_access_count,
  input  logic [7:0][31:0] sts_hit_count,
  input  logic [7:0][31:0] sts_miss_count,
  input  logic [7:0][15:0] sts_parity_errors,
  input  logic [7:0]      sts_half,
  input  logic [7:0]      sts_busy,
  input  logic [7:0]      sts_bist_done,
  input  logic [7:0]      sts_bist_fail
);

  localparam logic [2:0]  WORD_CTRL      = 3'd0;
  localparam logic [2:0]  WORD_WINDOW    = 3'd1;
  localparam logic [2:0]  WORD_SHRINK    = 3'd2;
  localparam logic [2:0]  WORD_GROW      = 3'd3;
  localparam logic [2:0]  WORD_HOLD      = 3'd4;
  localparam logic [2:0]  WORD_BIST      = 3'd5;
  localparam logic [2:0]  WORD_PARITY    = 3'd6;

  localparam logic [3:0]  RESET_CTRL     = 4'h1;
  localparam logic [15:0] RESET_WINDOW   = 16'd1024;
  localparam logic [15:0] RESET_SHRINK   = 16'd16;
  localparam logic [15:0] RESET_GROW     = 16'd64;
  localparam logic [15:0] RESET_HOLD     = {8'd16, 8'd4};

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CONTROL,
    ACCESS_STATUS,
    ACCESS_FINISH
  } access_state_t;

  typedef enum logic [1:0] {
    REFRESH_WAIT,
    REFRESH_REQUEST,
    REFRESH_DONE
  } refresh_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_SELECT,
    CORE_APPLY,
    CORE_ACK
  } core_state_t;

  // pclk side

  logic [3:0]     ctrl_copy;
  logic [15:0]    window_copy;
  logic [15:0]    shrink_copy;
  logic [15:0]    grow_copy;
  logic [15:0]    hold_copy;

  access_state_t  access_state;
  logic           pready_q;
  logic           pslverr_q;
  logic [31:0]    prdata_q;

  logic           ctl_req_q;
  logic [2:0]     send_word;
  logic [15:0]    send_value;
  logic           send_by_refresh;
  logic           sts_req_q;
  logic [5:0]     sts_index;

  logic           resend_active;
  logic [2:0]     resend_word;
  logic           resend_owner;
  logic           refresh_ack_q;

  logic           ctl_ack_sync;
  logic           sts_ack_sync;
  logic           refresh_req_sync;
  logic           core_ready_sync;
  logic           core_reset_seen_sync;

  logic [9:0]     word_address;
  logic           aligned;
  logic           address_control;
  logic           address_command;
  logic           address_status;
  logic           address_counter;
  logic           access_start;
  logic           apb_busy;
  logic           channel_free;
  logic [15:0]    write_value;
  logic [31:0]    read_value;
  logic [15:0]    resend_value;

  // core side

  logic           ctl_req_sync;
  logic           sts_req_sync;
  logic           refresh_ack_sync;

  core_state_t    control_state;
  logic           ctl_ack_q;
  logic           control_hold_clk;
  logic [18:0]    control_hold;
  logic [2:0]     control_word;
  logic [15:0]    control_value;
  logic [2:0]     wake_count;
  logic [1:0]     command_step;
  logic           command_bist;
  logic           command_word;
  logic [7:0]     command_mask;

  core_state_t    status_state;
  logic           sts_ack_q;
  logic           status_index_clk;
  logic [5:0]     status_index;
  logic           status_select_clk;
  logic [32:0]    status_select;
  logic [32:0]    status_decode;
  logic           snapshot_clk;
  logic [31:0]    snapshot;
  logic [31:0]    status_word;

  refresh_state_t refresh_state;
  logic [5:0]     refresh_delay;
  logic           refresh_req_q;
  logic           core_ready_q;

  // crossings

  l2_sync u_ctl_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctl_req_q),
    .q     (ctl_req_sync)
  );

  l2_sync u_ctl_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ctl_ack_q),
    .q     (ctl_ack_sync)
  );

  l2_sync u_sts_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sts_req_q),
    .q     (sts_req_sync)
  );

  l2_sync u_sts_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (sts_ack_q),
    .q     (sts_ack_sync)
  );

  l2_sync u_refresh_req_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (refresh_req_q),
    .q     (refresh_req_sync)
  );

  l2_sync u_refresh_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (refresh_ack_q),
    .q     (refresh_ack_sync)
  );

  l2_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_ready_q),
    .q     (core_ready_sync)
  );

  // The core reset's own synchronizer asserts at any moment against pclk, so it passes a
  // second one before it steers the access registers, which only the APB reset clears.
  l2_sync u_core_reset_seen_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_reset_seen_n),
    .q     (core_reset_seen_sync)
  );

  // address decode
  assign word_address    = apb_paddr[11:2];
  assign aligned         = apb_paddr[1:0] == 2'd0;
  assign address_control = aligned && word_address <= 10'd4;
  assign address_command = aligned && (word_address == 10'd5 || word_address == 10'd6);
  assign address_status  = aligned && word_address == 10'd8;
  assign address_counter = aligned && word_address[9:5] == 5'b00010;

  always_comb begin
    case (apb_paddr[4:2])
      WORD_CTRL:   write_value = {12'd0, apb_pwdata[3:0]};
      WORD_BIST:   write_value = {8'd0, apb_pwdata[7:0]};
      WORD_PARITY: write_value = {5'd0, apb_pwdata[10:0]};
      default:     write_value = apb_pwdata[15:0];
    endcase
  end

  always_comb begin
    case (word_address)
      10'd0:   read_value = {28'd0, ctrl_copy};
      10'd1:   read_value = {16'd0, window_copy};
      10'd2:   read_value = {16'd0, shrink_copy};
      10'd3:   read_value = {16'd0, grow_copy};
      10'd4:   read_value = {16'd0, hold_copy};
      default: read_value = 32'd0;
    endcase
  end

  always_comb begin
    case (resend_word)
      WORD_CTRL:   resend_value = {12'd0, ctrl_copy};
      WORD_WINDOW: resend_value = window_copy;
      WORD_SHRINK: resend_value = shrink_copy;
      WORD_GROW:   resend_value = grow_copy;
      default:     resend_value = hold_copy;
    endcase
  end

  // accesses wait while the core side is in reset or takes the control words again
  // the core reset reaches this side through its synchronizers, before the core can report it
  assign apb_busy     = resend_active || !core_ready_sync || !core_reset_seen_sync;
  assign access_start = apb_psel && apb_penable && !pready_q && access_state == ACCESS_IDLE && !apb_busy;
  assign channel_free = !ctl_req_q && !ctl_ack_sync;

  // access sequence
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      access_state <= ACCESS_IDLE;
      pready_q     <= 1'b0;
      pslverr_q    <= 1'b0;
      prdata_q     <= 32'd0;
      ctrl_copy    <= RESET_CTRL;
      window_copy  <= RESET_WINDOW;
      shrink_copy  <= RESET_SHRINK;
      grow_copy    <= RESET_GROW;
      hold_copy    <= RESET_HOLD;
      sts_req_q    <= 1'b0;
      sts_index    <= 6'd0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            if (apb_pwrite && (address_control || address_command)) begin
              if (channel_free) begin
                access_state <= ACCESS_CONTROL;
                case (word_address)
                  10'd0:   ctrl_copy   <= write_value[3:0];
                  10'd1:   window_copy <= write_value;
                  10'd2:   shrink_copy <= write_value;
                  10'd3:   grow_copy   <= write_value;
                  10'd4:   hold_copy   <= write_value;
                  default: ;
                endcase
              end
            end else if (!apb_pwrite && (address_status || address_counter)) begin
              if (!sts_req_q && !sts_ack_sync) begin
                access_state <= ACCESS_STATUS;
                sts_req_q    <= 1'b1;
                sts_index    <= {address_counter, word_address[4:0]};
              end
            end else begin
              pready_q  <= 1'b1;
              pslverr_q <= !(address_control || address_command || address_status || address_counter);
              prdata_q  <= apb_pwrite ? 32'd0 : read_value;
            end
          end
        end
        ACCESS_CONTROL: begin
          if (ctl_req_q && ctl_ack_sync && !send_by_refresh) begin
            access_state <= apb_busy ? ACCESS_FINISH : ACCESS_IDLE;
            pready_q     <= !apb_busy;
            prdata_q     <= 32'd0;
          end
        end
        // A snapshot that arrives while a core reset or its refresh is under way may predate
        // the reset, so it is dropped and the request is raised again once the core is ready.
        ACCESS_STATUS: begin
          if (sts_req_q && sts_ack_sync) begin
            sts_req_q <= 1'b0;
            if (!apb_busy) begin
              access_state <= ACCESS_IDLE;
              pready_q     <= 1'b1;
              prdata_q     <= snapshot;
            end
          end else if (!sts_req_q && !sts_ack_sync && !apb_busy) begin
            sts_req_q <= 1'b1;
          end
        end
        default: begin
          if (!apb_busy) begin
            access_state <= ACCESS_IDLE;
            pready_q     <= 1'b1;
          end
        end
      endcase
    end
  end

  // control word channel, shared by writes and the refresh sequence
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ctl_req_q       <= 1'b0;
      send_word       <= 3'd0;
      send_value      <= 16'd0;
      send_by_refresh <= 1'b0;
    end else if (ctl_req_q) begin
      if (ctl_ack_sync) begin
        ctl_req_q <= 1'b0;
      end
    end else if (access_start && apb_pwrite && (address_control || address_command) && channel_free) begin
      ctl_req_q       <= 1'b1;
      send_word       <= apb_paddr[4:2];
      send_value      <= write_value;
      send_by_refresh <= 1'b0;
    end else if (resend_active && channel_free && access_state != ACCESS_CONTROL) begin
      ctl_req_q       <= 1'b1;
      send_word       <= resend_word;
      send_value      <= resend_value;
      send_by_refresh <= 1'b1;
    end
  end

  // refresh sequence after either reset; a core reset seen during it makes it run again
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      resend_active <= 1'b1;
      resend_word   <= WORD_CTRL;
      resend_owner  <= 1'b0;
      refresh_ack_q <= 1'b0;
    end else begin
      if (!refresh_req_sync) begin
        refresh_ack_q <= 1'b0;
      end
      if (!resend_active) begin
        if (refresh_req_sync && !refresh_ack_q) begin
          resend_active <= 1'b1;
          resend_word   <= WORD_CTRL;
          resend_owner  <= 1'b1;
        end
      end else if (ctl_req_q && ctl_ack_sync && send_by_refresh) begin
        if (resend_word == WORD_HOLD) begin
          resend_active <= 1'b0;
          resend_owner  <= 1'b0;
          refresh_ack_q <= resend_owner && refresh_req_sync;
        end else begin
          resend_word <= resend_word + 3'd1;
          if (!refresh_req_sync) begin
            resend_owner <= 1'b0;
          end
        end
      end else if (!refresh_req_sync) begin
        resend_owner <= 1'b0;
      end
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q && prst_n;
  assign apb_pslverr = pslverr_q;

  // core side: control words
  l2_clock_gate u_control_hold_gate (
    .clk         (clk),
    .enable      (control_state == CORE_IDLE && ctl_req_sync),
    .test_enable (scan_en),
    .gated_clk   (control_hold_clk)
  );

  always_ff @(posedge control_hold_clk) begin
    control_hold <= {send_word, send_value};
  end

  assign control_word  = control_hold[18:16];
  assign control_value = control_hold[15:0];
  assign command_word  = control_word == WORD_BIST || control_word == WORD_PARITY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_state     <= CORE_IDLE;
      ctl_ack_q         <= 1'b0;
      ctl_pred_enable   <= RESET_CTRL[0];
      ctl_capacity_mode <= RESET_CTRL[2:1];
      cg_force_on       <= RESET_CTRL[3];
      ctl_window        <= RESET_WINDOW;
      ctl_shrink_hits   <= RESET_SHRINK;
      ctl_grow_margin   <= RESET_GROW;
      ctl_hold_windows  <= RESET_HOLD[7:0];
      ctl_retry_windows <= RESET_HOLD[15:8];
      ctl_parity_way    <= 3'd0;
      command_bist      <= 1'b0;
      command_mask      <= 8'd0;
      wake_count        <= 3'd0;
      command_step      <= 2'd0;
    end else begin
      if (wake_count != 3'd0) begin
        wake_count <= wake_count - 3'd1;
      end
      if (command_step != 2'd0) begin
        command_step <= command_step - 2'd1;
      end
      case (control_state)
        CORE_IDLE: begin
          if (ctl_req_sync) begin
            control_state <= CORE_APPLY;
          end
        end
        // A command waits here until the request port has opened after a reset, so that no
        // slice holds its req_ready low for delivered work before its tag walk has ended;
        // control words never lower req_ready and are applied at once.
        CORE_APPLY: if (port_open || !command_word) begin
          control_state <= CORE_ACK;
          ctl_ack_q     <= 1'b1;
          case (control_word)
            WORD_CTRL: begin
              ctl_pred_enable   <= control_value[0];
              ctl_capacity_mode <= control_value[2:1];
              cg_force_on       <= control_value[3];
              wake_count        <= 3'd4;
            end
            WORD_WINDOW: begin
              ctl_window <= control_value;
              wake_count <= 3'd4;
            end
            WORD_SHRINK: begin
              ctl_shrink_hits <= control_value;
              wake_count      <= 3'd4;
            end
            WORD_GROW: begin
              ctl_grow_margin <= control_value;
              wake_count      <= 3'd4;
            end
            WORD_HOLD: begin
              ctl_hold_windows  <= control_value[7:0];
              ctl_retry_windows <= control_value[15:8];
              wake_count        <= 3'd4;
            end
            WORD_BIST: begin
              command_bist <= 1'b1;
              command_mask <= control_value[7:0];
              command_step <= 2'd3;
            end
            WORD_PARITY: begin
              command_bist   <= 1'b0;
              command_mask   <= control_value[7:0];
              ctl_parity_way <= control_value[10:8];
              command_step   <= 2'd3;
            end
            default: ;
          endcase
        end
        default: begin
          if (!ctl_req_sync) begin
            control_state <= CORE_IDLE;
            ctl_ack_q     <= 1'b0;
          end
        end
      endcase
    end
  end

  // command pulses land one cycle after the slice clocks have been opened for them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_bist_start    <= 8'd0;
      ctl_parity_inject <= 8'd0;
    end else begin
      ctl_bist_start    <= (command_step == 2'd2 && command_bist) ? command_mask : 8'd0;
      ctl_parity_inject <= (command_step == 2'd2 && !command_bist) ? command_mask : 8'd0;
    end
  end

  assign control_wake = {8{wake_count != 3'd0}} | (command_mask & {8{command_step != 2'd0}});

  // core side: status snapshot
  l2_clock_gate u_status_index_gate (
    .clk         (clk),
    .enable      (status_state == CORE_IDLE && sts_req_sync),
    .test_enable (scan_en),
    .gated_clk   (status_index_clk)
  );

  always_ff @(posedge status_index_clk) begin
    status_index <= sts_index;
  end

  // the word select is decoded into its own register, so the snapshot takes the status buses through
  // an and-or only
  always_comb begin
    status_decode = '0;
    if (!status_index[5]) begin
      status_decode[32] = 1'b1;
    end else begin
      status_decode[{1'b0, status_index[4:0]}] = 1'b1;
    end
  end

  l2_clock_gate u_status_select_gate (
    .clk         (clk),
    .enable      (status_state == CORE_SELECT),
    .test_enable (scan_en),
    .gated_clk   (status_select_clk)
  );

  always_ff @(posedge status_select_clk) begin
    status_select <= status_decode;
  end

  always_comb begin
    status_word = {sts_busy, sts_bist_fail, sts_bist_done, sts_half} & {32{status_select[32]}};
    for (int s = 0; s < 8; s++) begin
      status_word = status_word | (sts_access_count[s] & {32{status_select[4 * s]}});
      status_word = status_word | (sts_hit_count[s] & {32{status_select[4 * s + 1]}});
      status_word = status_word | (sts_miss_count[s] & {32{status_select[4 * s + 2]}});
      status_word = status_word | ({16'd0, sts_parity_errors[s]} & {32{status_select[4 * s + 3]}});
    end
  end

  l2_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (status_state == CORE_APPLY),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= status_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_state <= CORE_IDLE;
      sts_ack_q    <= 1'b0;
    end else begin
      case (status_state)
        CORE_IDLE: begin
          if (sts_req_sync) begin
            status_state <= CORE_SELECT;
          end
        end
        CORE_SELECT: begin
          status_state <= CORE_APPLY;
        end
        CORE_APPLY: begin
          status_state <= CORE_ACK;
          sts_ack_q    <= 1'b1;
        end
        default: begin
          if (!sts_req_sync) begin
            status_state <= CORE_IDLE;
            sts_ack_q    <= 1'b0;
          end
        end
      endcase
    end
  end

  // core side: ask for the control words again after every core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_state <= REFRESH_WAIT;
      refresh_delay <= 6'd0;
      refresh_req_q <= 1'b0;
      core_ready_q  <= 1'b0;
    end else begin
      case (refresh_state)
        REFRESH_WAIT: begin
          // the request stays low for 64 cycles so that the pclk side sees a reset that cut a refresh short
          if (refresh_delay != 6'h3f) begin
            refresh_delay <= refresh_delay + 6'd1;
          end else if (!refresh_ack_sync) begin
            refresh_state <= REFRESH_REQUEST;
            refresh_req_q <= 1'b1;
          end
        end
        REFRESH_REQUEST: begin
          if (refresh_ack_sync) begin
            refresh_state <= REFRESH_DONE;
            refresh_req_q <= 1'b0;
            core_ready_q  <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
