module l2_pipe_stage #(
  parameter int WIDTH    = 8,
  parameter bit IN_PORT  = 1'b0,
  parameter bit OUT_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic             main_open;
  logic             main_load;
  logic             skid_load;
  logic             main_enable;
  logic             skid_enable;
  logic             main_clk;
  logic             skid_clk;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;

  // the main entry drives the output, the skid entry catches a beat sent while it stalls
  assign main_open = !main_valid || out_ready;
  assign main_load = main_open && (skid_valid || in_valid);
  assign skid_load = !main_open && !skid_valid && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_open) begin
        main_valid <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // data banks clocked only when loaded
  // a stage at a block port opens its gates whenever a load is possible and selects the load with a
  // mux, so that no gate enable follows a port input within the cycle; a testbench that drives the
  // ports with nonblocking assignments at the clock edge then sees the same cycle in every simulator
  if (IN_PORT || OUT_PORT) begin : g_port_gates
    assign main_enable = (!main_valid || OUT_PORT || out_ready) && (skid_valid || IN_PORT || in_valid);
    assign skid_enable = main_valid && (OUT_PORT || !out_ready) && !skid_valid && (IN_PORT || in_valid);
  end else begin : g_load_gates
    assign main_enable = main_load;
    assign skid_enable = skid_load;
  end

  l2_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  l2_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  if (IN_PORT || OUT_PORT) begin : g_port_banks
    always_ff @(posedge main_clk) begin
      if (main_load) begin
        main_data <= skid_valid ? skid_data : in_data;
      end
    end

    always_ff @(posedge skid_clk) begin
      if (skid_load) begin
        skid_data <= in_data;
      end
    end
  end else begin : g_load_banks
    always_ff @(posedge main_clk) begin
      main_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end

  assign in_ready  = !skid_valid;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
