module l2_reset_stage (
  input  logic clk,
  input  logic arst_n,
  input  logic sync_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage;

  // asserted at once by the clear, released one edge after the synchronized reset
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= sync_rst_n;
    end
  end

  assign rst_n = stage | scan_mode;

endmodule
