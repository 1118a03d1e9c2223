module l2_way_pred #(
  parameter int ADD_AFTER = 3,
  parameter int DROP_AFTER = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [5:0] lookup_set,
  output logic [7:0] lookup_awake,

  input  logic [5:0] update_set,
  input  logic       touch_valid,
  input  logic [2:0] touch_way,

  input  logic [5:0] victim_set,
  input  logic       victim_half,
  output logic [2:0] victim_way
);

  localparam int AW = $clog2(ADD_AFTER + 1);
  localparam int DW = $clog2(DROP_AFTER + 1);

  logic [63:0][2:0] set_mru;
  logic [63:0][7:0] set_awake;
  logic [63:0][6:0] set_plru;

  logic [2:0]    cur_mru;
  logic [7:0]    cur_awake;
  logic [6:0]    cur_plru;
  logic [2:0]    cur_previous;
  logic [AW-1:0] cur_changes;
  logic [DW-1:0] cur_run;
  logic [2:0]    new_mru;
  logic [7:0]    new_awake;
  logic [6:0]    new_plru;
  logic [AW-1:0] new_changes;
  logic [7:0]    touch_onehot;
  logic [7:0]    mru_onehot;
  logic [6:0]    victim_plru;
  logic          victim_right;
  logic          victim_middle;
  logic          victim_low;

  // lookup at issue
  assign lookup_awake = set_awake[lookup_set];

  // state of the set in the decide stage
  assign cur_mru = set_mru[update_set];
  assign cur_awake = set_awake[update_set];
  assign cur_plru = set_plru[update_set];

  assign touch_onehot = 8'b1 << touch_way;
  assign mru_onehot = 8'b1 << cur_mru;

  // A change of MRU way keeps the old way awake once the set has changed ADD_AFTER times
  // in a row between the same two ways, and DROP_AFTER uses of the MRU way in a row put
  // the mask back to that way alone. With both at 1 no count is kept.
  always_comb begin
    new_mru = touch_way;
    new_changes = cur_changes;
    new_awake = cur_awake;
    if (touch_way == cur_mru) begin
      if (DROP_AFTER == 1 || int'(cur_run) + 1 >= DROP_AFTER) begin
        new_awake = mru_onehot;
        new_changes = '0;
      end
    end else begin
      if (touch_way != cur_previous) begin
        new_changes = AW'(1);
      end else if (int'(cur_changes) < ADD_AFTER) begin
        new_changes = cur_changes + 1'b1;
      end
      if (ADD_AFTER == 1 || int'(new_changes) >= ADD_AFTER) begin
        new_awake = touch_onehot | mru_onehot;
      end else begin
        new_awake = touch_onehot;
      end
    end
  end

  // tree update, each node points away from the touched way
  always_comb begin
    new_plru = cur_plru;
    new_plru[0] = ~touch_way[2];
    if (touch_way[2]) begin
      new_plru[2] = ~touch_way[1];
    end else begin
      new_plru[1] = ~touch_way[1];
    end
    new_plru[3 + touch_way[2:1]] = ~touch_way[0];
  end

  // victim walk for the tag stage, held in the lower half in half capacity;
  // an update of the same set in the decide stage is forwarded
  assign victim_plru = touch_valid && update_set == victim_set ? new_plru : set_plru[victim_set];
  assign victim_right = victim_plru[0] & ~victim_half;
  assign victim_middle = victim_right ? victim_plru[2] : victim_plru[1];
  assign victim_low = victim_plru[3 + {victim_right, victim_middle}];
  assign victim_way = {victim_right, victim_middle, victim_low};

  // per-set storage
  for (genvar s = 0; s < 64; s++) begin : g_set
    logic       set_load;
    logic       set_clk;
    logic [2:0] mru_q;
    logic [7:0] awake_q;
    logic [6:0] plru_q;

    assign set_load = (touch_valid && update_set == 6'(s)) || !rst_n;

    l2_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_load),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        mru_q <= 3'd0;
        awake_q <= 8'h01;
        plru_q <= 7'd0;
      end else begin
        mru_q <= new_mru;
        awake_q <= new_awake;
        plru_q <= new_plru;
      end
    end

    assign set_mru[s] = mru_q;
    assign set_awake[s] = awake_q;
    assign set_plru[s] = plru_q;
  end

  // counts of the rule, kept only for thresholds above 1
  if (ADD_AFTER > 1) begin : g_changes
    logic [63:0][2:0]    set_previous;
    logic [63:0][AW-1:0] set_changes;
    logic [2:0]          new_previous;

    assign new_previous = touch_way == cur_mru ? cur_previous : cur_mru;

    for (genvar s = 0; s < 64; s++) begin : g_set
      logic          set_clk;
      logic [2:0]    previous_q;
      logic [AW-1:0] changes_q;

      l2_clock_gate u_gate (
        .clk         (clk),
        .enable      ((touch_valid && update_set == 6'(s)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
      );

      always_ff @(posedge set_clk) begin
        if (!rst_n) begin
          previous_q <= 3'd0;
          changes_q <= '0;
        end else begin
          previous_q <= new_previous;
          changes_q <= new_changes;
        end
      end

      assign set_previous[s] = previous_q;
      assign set_changes[s] = changes_q;
    end

    assign cur_previous = set_previous[update_set];
    assign cur_changes = set_changes[update_set];
  end else begin : g_no_changes
    assign cur_previous = 3'd0;
    assign cur_changes = '0;
  end

  if (DROP_AFTER > 1) begin : g_run
    logic [63:0][DW-1:0] set_run;
    logic [DW-1:0]       new_run;

    assign new_run = touch_way != cur_mru || new_awake == mru_onehot ? '0 : cur_run + 1'b1;

    for (genvar s = 0; s < 64; s++) begin : g_set
      logic          set_clk;
      logic [DW-1:0] run_q;

      l2_clock_gate u_gate (
        .clk         (clk),
        .enable      ((touch_valid && update_set == 6'(s)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
      );

      always_ff @(posedge set_clk) begin
        if (!rst_n) begin
          run_q <= '0;
        end else begin
          run_q <= new_run;
        end
      end

      assign set_run[s] = run_q;
    end

    assign cur_run = set_run[update_set];
  end else begin : g_no_run
    assign cur_run = '0;
  end

endmodule
