module l2_pipe_stage #(
  parameter int WIDTH = 8,
  parameter int RESET_WIDTH = 0,
  parameter bit IN_PIN = 1'b0,
  parameter bit OUT_PIN = 1'b0,
  parameter bit READY_RESET = 1'b1,
  parameter int GATE_GROUP = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_open,
  input  logic             in_running,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int HELD_WIDTH = WIDTH - RESET_WIDTH;
  localparam int GROUP      = GATE_GROUP > 0 ? GATE_GROUP : WIDTH;
  localparam int MAIN_GATES = (HELD_WIDTH + GROUP - 1) / GROUP;
  localparam int SKID_GATES = (WIDTH + GROUP - 1) / GROUP;

  logic             main_valid;
  logic             skid_valid;
  logic             skid_next;
  logic             ready_q;
  logic             in_take;
  logic             main_open;
  logic             main_load;
  logic             skid_load;
  logic             main_enable;
  logic             skid_enable;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] main_fresh;
  logic [WIDTH-1:0] main_next;
  logic [HELD_WIDTH-1:0] main_held;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] skid_in;

  // the main entry drives the output, the skid entry catches a beat sent while it stalls
  assign in_take   = in_valid && ready_q;
  assign main_open = !main_valid || out_ready;
  assign main_load = main_open && (skid_valid || in_take);
  assign skid_load = !main_open && in_take;
  assign skid_next = main_open ? 1'b0 : (skid_valid || skid_load);

  // ready is a copy of the empty skid entry, kept apart from the wide select of the main entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= READY_RESET;
    end else begin
      if (main_open) begin
        main_valid <= skid_valid || in_take;
      end
      skid_valid <= skid_next;
      ready_q    <= in_open && !skid_next;
    end
  end

  // Where in_valid comes from a pin, the gates open on what the registers already know and
  // the pin only sets the valid registers. Where out_ready comes from a pin, a gate opens for
  // every beat that may arrive and the pin steers a hold multiplexer, since the held beat must stay.
  if (IN_PIN) begin : g_in_pin
    assign main_enable = main_open && (skid_valid || in_running);
    assign skid_enable = ready_q && !main_open && in_running;
  end else if (OUT_PIN) begin : g_out_pin
    assign main_enable = skid_valid || in_take;
    assign skid_enable = in_take;
  end else begin : g_loaded
    assign main_enable = main_load;
    assign skid_enable = skid_load;
  end

  assign main_fresh = skid_valid ? skid_data : in_data;

  if (OUT_PIN) begin : g_hold
    assign main_next = main_load ? main_fresh : main_data;
    assign skid_in   = skid_load ? in_data : skid_data;
  end else begin : g_direct
    assign main_next = main_fresh;
    assign skid_in   = in_data;
  end

  // One gate per group of registers, all on the same enable, so that the tree balances each
  // gate among its leaves instead of building a deep subtree below a single one.
  for (genvar g = 0; g < MAIN_GATES; g++) begin : g_main
    localparam int LOW  = g * GROUP;
    localparam int HIGH = (LOW + GROUP < HELD_WIDTH ? LOW + GROUP : HELD_WIDTH) - 1;

    logic            main_clk;
    logic [HIGH:LOW] main_q;

    l2_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_enable),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
      main_q <= main_next[HIGH:LOW];
    end

    assign main_held[HIGH:LOW] = main_q;
  end

  for (genvar g = 0; g < SKID_GATES; g++) begin : g_skid
    localparam int LOW  = g * GROUP;
    localparam int HIGH = (LOW + GROUP < WIDTH ? LOW + GROUP : WIDTH) - 1;

    logic            skid_clk;
    logic [HIGH:LOW] skid_q;

    l2_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_enable),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_q <= skid_in[HIGH:LOW];
    end

    assign skid_data[HIGH:LOW] = skid_q;
  end

  // upper bits that must be known from reset on sit on the free clock
  if (RESET_WIDTH > 0) begin : g_reset_bits
    logic [RESET_WIDTH-1:0] main_known;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_known <= '0;
      end else if (main_load) begin
        main_known <= main_fresh[WIDTH-1:WIDTH-RESET_WIDTH];
      end
    end

    assign main_data = {main_known, main_held};
  end else begin : g_plain
    assign main_data = main_held;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
