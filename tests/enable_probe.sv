// Probes are bound by module name, so the same file serves RTL and netlists. Each dumps
// only its own pins, which keeps the dump of a long workload to a few megabytes.
module vcd_file;
  string path;
  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "enables.vcd";
    $dumpfile(path);
  end
endmodule

module enable_probe (
  input logic       clk,
  input logic       ce_in,
  input logic [7:0] addr_in
);
  initial begin
    #0;
    $dumpvars(0, clk, ce_in, addr_in);
  end
endmodule

module access_probe (
  input logic       clk,
  input logic       req_valid,
  input logic       req_ready,
  input logic [3:0] req_opcode
);
  initial begin
    #0;
    $dumpvars(0, clk, req_valid, req_ready, req_opcode);
  end
endmodule

bind sumatra_l2_tb vcd_file u_vcd_file ();
bind l2_slice_tb vcd_file u_vcd_file ();
bind l2_slice access_probe u_access_probe (.clk(clk), .req_valid(req_valid), .req_ready(req_ready), .req_opcode(req_opcode));
bind fakeram_256x128 enable_probe u_enable_probe (.clk(clk), .ce_in(ce_in), .addr_in(addr_in));
