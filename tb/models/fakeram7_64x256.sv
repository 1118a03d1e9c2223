module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:63];

`ifdef FAKERAM_FAULTS
  // One stuck-at cell for the BIST checks. +fakeram_fault names the instance as
  // %m prints it, with the escapes of a netlist's names dropped.
  bit          fault_on;
  int unsigned fault_row;
  int unsigned fault_bit;
  int unsigned fault_value;

  initial begin
    string target;
    string scope;
    string name;
    name = $sformatf("%m");
    scope = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] != "\\" && name[i] != " ")
        scope = {scope, name.substr(i, i)};
    if ($value$plusargs("fakeram_fault=%s", target) && target == scope) begin
      if (!$value$plusargs("fakeram_fault_row=%d", fault_row) || !$value$plusargs("fakeram_fault_bit=%d", fault_bit) ||
          !$value$plusargs("fakeram_fault_value=%d", fault_value) || fault_row >= $size(mem) ||
          fault_bit >= $bits(rd_out) || fault_value > 1)
        $fatal(1, "FAULT %s needs +fakeram_fault_row, _bit and _value inside the macro", scope);
      fault_on = 1'b1;
      $display("FAULT %s row %0d bit %0d stuck at %0d", scope, fault_row, fault_bit, fault_value);
    end
  end
`endif

  // a write replaces the row; the read port shows the row as it was before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
`ifdef FAKERAM_FAULTS
      if (fault_on && addr_in == fault_row) begin
        if (we_in)
          mem[addr_in][fault_bit] <= fault_value[0];
        rd_out[fault_bit] <= fault_value[0];
      end
`endif
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
