`timescale 1ns/1ps

// Only the nets of each level are dumped, one level deep, so the insides of the cell models stay
// out. The dump covers the window from +power_from_ns to +power_to_ns.
module power_dump_top;
  string path;
  longint from_ns = 0;
  longint to_ns = 0;
  int depth = 1;
  initial begin
    if ($value$plusargs("power_vcd=%s", path)) begin
      void'($value$plusargs("power_from_ns=%d", from_ns));
      void'($value$plusargs("power_to_ns=%d", to_ns));
      void'($value$plusargs("power_depth=%d", depth));
      $dumpfile(path);
      #(from_ns * 1ns);
      $dumpvars(depth, sumatra_l2_tb.dut);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice0);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice1);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice2);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice3);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice4);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice5);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice6);
      $dumpvars(depth, sumatra_l2_tb.dut.u_slice7);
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
