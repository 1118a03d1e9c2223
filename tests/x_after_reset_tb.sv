`timescale 1ns/1ps

// slice from X, rst_n low for its minimum of 8 clk cycles
module x_after_reset_slice_tb;
  localparam int CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [39:0]  req_addr = '0;
  logic [3:0]   req_opcode = '0;
  logic [5:0]   req_id = '0;
  logic [127:0] req_data = '0;
  wire          rsp_valid;
  logic         rsp_ready = 1'b1;
  wire  [127:0] rsp_data;
  wire  [5:0]   rsp_id;
  wire  [1:0]   rsp_status;
  logic         ctl_pred_enable = 1'b1;
  logic [1:0]   ctl_capacity_mode = 2'd0;
  logic [15:0]  ctl_window = 16'd1024;
  logic [15:0]  ctl_shrink_hits = 16'd16;
  logic [15:0]  ctl_grow_margin = 16'd64;
  logic [7:0]   ctl_hold_windows = 8'd4;
  logic [7:0]   ctl_retry_windows = 8'd16;
  logic         ctl_bist_start = 1'b0;
  logic         ctl_parity_inject = 1'b0;
  logic [2:0]   ctl_parity_way = 3'd0;
  wire  [31:0]  sts_access_count;
  wire  [31:0]  sts_hit_count;
  wire  [31:0]  sts_miss_count;
  wire  [15:0]  sts_parity_errors;
  wire          sts_half;
  wire          sts_busy;
  wire          sts_bist_done;
  wire          sts_bist_fail;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  l2_slice dut (.*);

  always #0.5 clk = ~clk;

  // control outputs, data buses and scan_out left out
  wire [169:0] control = {req_ready, rsp_valid, rsp_id, rsp_status, sts_access_count, sts_hit_count,
                          sts_miss_count, sts_parity_errors, sts_half, sts_busy, sts_bist_done, sts_bist_fail};
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int beats = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if (rsp_valid === 1'b1)
        beats++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown in cycle %0d after reset: req_ready %b rsp_valid %b rsp_id %b rsp_status %b sts_half %b sts_busy %b bist %b%b counts %b",
                   checked, req_ready, rsp_valid, rsp_id, rsp_status, sts_half, sts_busy, sts_bist_done, sts_bist_fail,
                   $isunknown({sts_access_count, sts_hit_count, sts_miss_count, sts_parity_errors}));
      end
    end
  end

  task automatic send(input logic [3:0] opcode, input logic [39:0] address, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      req_valid <= 1'b1;
      req_opcode <= opcode;
      req_addr <= address;
      req_id <= 6'd5;
      req_data <= {4{32'(beat + 1)}};
      do @(posedge clk); while (!req_ready);
    end
    req_valid <= 1'b0;
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    checking = 1'b1;

    // a little traffic: miss, fill, hits, evict
    repeat (20) @(posedge clk);
    send(4'd0, 40'h0000_1000, 1);
    repeat (20) @(posedge clk);
    send(4'd2, 40'h0000_1000, 4);
    repeat (20) @(posedge clk);
    send(4'd0, 40'h0000_1000, 1);
    send(4'd1, 40'h0000_1000, 4);
    repeat (20) @(posedge clk);
    send(4'd3, 40'h0000_1000, 1);

    wait (checked >= CYCLES);
    $display("XCHECK l2_slice: %0d cycles checked, %0d with an unknown control output, %0d response beats", checked, unknown, beats);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end
endmodule

// top from X, rst_n low for 8 clk cycles and presetn for 4 pclk cycles, together
module x_after_reset_top_tb;
  localparam int CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [39:0]  req_addr = '0;
  logic [3:0]   req_opcode = '0;
  logic [5:0]   req_id = '0;
  logic [127:0] req_data = '0;
  wire          rsp_valid;
  logic         rsp_ready = 1'b1;
  wire  [127:0] rsp_data;
  wire  [5:0]   rsp_id;
  wire  [1:0]   rsp_status;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  sumatra_l2 dut (.*);

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  wire [11:0] control = {req_ready, rsp_valid, rsp_id, rsp_status, apb_pready, apb_pslverr};
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int beats = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if (rsp_valid === 1'b1)
        beats++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown in cycle %0d after reset: req_ready %b rsp_valid %b rsp_id %b rsp_status %b apb_pready %b apb_pslverr %b",
                   checked, req_ready, rsp_valid, rsp_id, rsp_status, apb_pready, apb_pslverr);
      end
    end
  end

  task automatic send(input logic [3:0] opcode, input logic [39:0] address, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      req_valid <= 1'b1;
      req_opcode <= opcode;
      req_addr <= address;
      req_id <= 6'd9;
      req_data <= {4{32'(beat + 1)}};
      do @(posedge clk); while (!req_ready);
    end
    req_valid <= 1'b0;
  endtask

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    fork
      begin
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        presetn <= 1'b1;
      end
    join
    checking = 1'b1;

    fork
      begin
        repeat (20) @(posedge clk);
        send(4'd0, 40'h0000_2040, 1);
        repeat (30) @(posedge clk);
        send(4'd2, 40'h0000_2040, 4);
        repeat (30) @(posedge clk);
        send(4'd0, 40'h0000_2040, 1);
      end
      begin
        apb(1'b0, 12'h020, '0);
        apb(1'b1, 12'h004, 32'd512);
        apb(1'b0, 12'h100, '0);
      end
    join

    wait (checked >= CYCLES);
    $display("XCHECK sumatra_l2: %0d cycles checked, %0d with an unknown control output, %0d response beats", checked, unknown, beats);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end
endmodule
