`timescale 1ns/1ps

// Each level is dumped two levels deep, down to the pins of its cells, which the power analysis reads.
// The window in ns (+power_from_ns, +power_to_ns) keeps the dump of a long run small.
module power_dump_top;
  string path;
  longint from_ns;
  longint to_ns;
  int depth = 2;
  initial begin
    if ($value$plusargs("power_vcd=%s", path)) begin
      if (!$value$plusargs("power_from_ns=%d", from_ns))
        from_ns = 0;
      if (!$value$plusargs("power_to_ns=%d", to_ns))
        to_ns = 0;
      void'($value$plusargs("power_depth=%d", depth));
      $dumpfile(path);
      $dumpvars(depth, sumatra_l2_tb.dut);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice0);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice1);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice2);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice3);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice4);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice5);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice6);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice7);
      if (from_ns > 0) begin
        $dumpoff;
        #(from_ns * 1ns);
        $dumpon;
      end
      if (to_ns > from_ns) begin
        #((to_ns - from_ns) * 1ns);
        $dumpoff;
      end
    end
  end
endmodule

bind sumatra_l2_tb power_dump_top u_power_dump ();

// The measured phase of a streaming run is taken from the first READ accepted at the cache
// ports to the last response beat; a first run in RTL prints it for the netlist run.
module phase_monitor (
  input logic       clk,
  input logic       req_valid,
  input logic       req_ready,
  input logic [3:0] req_opcode,
  input logic       rsp_valid,
  input logic       rsp_ready
);
  realtime first_read = -1;
  realtime last_response = -1;

  always @(posedge clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1 && req_opcode === 4'd0 && first_read < 0)
      first_read = $realtime;
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
      last_response = $realtime;
  end

  final
    $display("PHASE first_read_ns %0d last_response_ns %0d", longint'(first_read), longint'(last_response + 1.0));
endmodule

bind sumatra_l2_tb phase_monitor u_phase_monitor (.clk(clk), .req_valid(req_valid), .req_ready(req_ready),
                                                  .req_opcode(req_opcode), .rsp_valid(rsp_valid), .rsp_ready(rsp_ready));
