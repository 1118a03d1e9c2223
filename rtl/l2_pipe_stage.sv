module l2_pipe_stage #(
  parameter int WIDTH = 8,
  parameter int RESET_WIDTH = 0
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
  logic             ready_q;
  logic             main_open;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] main_next;
  logic [WIDTH-RESET_WIDTH-1:0] main_held;
  logic [WIDTH-1:0] skid_data;

  // the main entry drives the output, the skid entry catches a beat sent while it stalls
  assign main_open = !main_valid || out_ready;
  assign main_load = main_open && (skid_valid || in_valid);
  assign skid_load = !main_open && ready_q && in_valid;

  // ready is a copy of the empty skid entry, kept apart from the wide select of the main entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      if (main_open) begin
        main_valid <= skid_valid || in_valid;
        skid_valid <= 1'b0;
        ready_q    <= 1'b1;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
        ready_q    <= 1'b0;
      end
    end
  end

  // data banks clocked only when loaded
  l2_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  l2_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  assign main_next = skid_valid ? skid_data : in_data;

  always_ff @(posedge main_clk) begin
    main_held <= main_next[WIDTH-RESET_WIDTH-1:0];
  end

  // upper bits that must be known from reset on sit on the free clock
  if (RESET_WIDTH > 0) begin : g_reset_bits
    logic [RESET_WIDTH-1:0] main_known;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_known <= '0;
      end else if (main_load) begin
        main_known <= main_next[WIDTH-1:WIDTH-RESET_WIDTH];
      end
    end

    assign main_data = {main_known, main_held};
  end else begin : g_plain
    assign main_data = main_held;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
