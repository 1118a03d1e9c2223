module l2_bist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       requests_stopped,
  input  logic       flush_busy,
  input  logic       drained,
  input  logic       walk_busy,

  output logic       hold,
  output logic       flush_start,
  output logic       walk_start,
  output logic       active,

  output logic       data_ce,
  output logic       data_we,
  output logic [7:0] data_row,
  output logic       data_expect,
  input  logic       data_mismatch,

  output logic       tag_ce,
  output logic       tag_we,
  output logic [5:0] tag_row,
  output logic       tag_expect,
  input  logic       tag_mismatch,

  output logic       pattern,
  output logic       done,
  output logic       fail,
  output logic       busy
);

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    FLUSH,
    MARCH,
    SETTLE,
    CLEAR
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [2:0] settle_count;
  logic       op_valid;
  logic       op_write;
  logic       op_value;
  logic [7:0] op_row;
  logic [4:0] data_check;
  logic [3:0] data_value;
  logic       tag_check;
  logic       tag_value;
  logic [2:0] next_element;
  logic       element_read;
  logic       element_write;
  logic       read_value;
  logic       descending;
  logic       step_write;
  logic       address_last;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_read = element != 3'd0;
  assign element_write = element != 3'd5;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign step_write = !element_read || second;
  assign address_last = descending ? address == 8'd0 : address == 8'd255;
  assign next_element = element + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      settle_count <= 3'd0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= STOP;
            done <= 1'b0;
            fail <= 1'b0;
          end
        end
        STOP: begin
          if (requests_stopped && !flush_busy) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!flush_busy && drained && !flush_start) begin
            state <= MARCH;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end
        end
        MARCH: begin
          if (element_read && element_write && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (address_last) begin
              element <= next_element;
              address <= next_element == 3'd3 || next_element == 3'd4 ? 8'd255 : 8'd0;
              if (element == 3'd5) begin
                state <= SETTLE;
                settle_count <= 3'd0;
              end
            end else begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'd5) begin
            state <= CLEAR;
          end
        end
        default: begin
          if (!walk_busy && !walk_start) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
      if (data_check[4] && data_mismatch) begin
        fail <= 1'b1;
      end
      if (tag_check && tag_mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      flush_start <= state == STOP && requests_stopped && !flush_busy;
      walk_start <= state == SETTLE && settle_count == 3'd5;
    end
  end

  // The data macros see an operation one cycle after the tag macro, through the slot registers,
  // and their compare is registered in the pin channels, so it ends three cycles after the tag compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_value <= 1'b0;
      op_row <= 8'd0;
      data_check <= 5'd0;
      data_value <= 4'd0;
      tag_check <= 1'b0;
      tag_value <= 1'b0;
    end else begin
      op_valid <= state == MARCH;
      op_write <= step_write;
      op_value <= step_write ? element != 3'd0 && !read_value : read_value;
      op_row <= address;
      data_check <= {data_check[3:0], state == MARCH && !step_write};
      data_value <= {data_value[2:0], read_value};
      tag_check <= op_valid && !op_write && op_row[7:6] == 2'd0;
      tag_value <= op_value;
    end
  end

  assign data_ce = op_valid;
  assign data_we = op_write;
  assign data_row = op_row;
  assign pattern = op_value;
  assign data_expect = data_value[3];
  assign tag_ce = op_valid && op_row[7:6] == 2'd0;
  assign tag_we = op_write;
  assign tag_row = op_row[5:0];
  assign tag_expect = tag_value;

  assign hold = state != IDLE;
  assign active = state == MARCH || state == SETTLE;
  assign busy = hold;

endmodule
