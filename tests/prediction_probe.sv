// Counts the READ hits of each slice inside and outside the predicted ways, and the READs
// that found two ways predicted, in the tag stage. It reads ports of the data array that a
// routed netlist no longer has, so it serves RTL runs only.
module prediction_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       t_read,
  input logic       t_pred,
  input logic [7:0] t_match,
  input logic [7:0] t_mask
);
  longint predicted = 0;
  longint outside = 0;
  longint two_ways = 0;

  always @(posedge clk)
    if (rst_n === 1'b1 && t_read === 1'b1 && t_pred === 1'b1) begin
      if ($countones(t_mask) == 2)
        two_ways++;
      if ((t_match & t_mask) != 8'd0)
        predicted++;
      else if (t_match != 8'd0)
        outside++;
    end

  final
    $display("PREDICTION %m READ hits %0d predicted %0d outside %0d, READs with two ways %0d", predicted + outside,
             predicted, outside, two_ways);
endmodule

bind l2_data_array prediction_probe u_prediction_probe (.clk(clk), .rst_n(rst_n), .t_read(t_read), .t_pred(t_pred),
  .t_match(t_match), .t_mask(t_mask));
