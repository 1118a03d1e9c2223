module l2_way_pred (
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

  logic [63:0][2:0] set_mru;
  logic [63:0][7:0] set_awake;
  logic [63:0][6:0] set_plru;

  logic [2:0] cur_mru;
  logic [6:0] cur_plru;
  logic [2:0] new_mru;
  logic [7:0] new_awake;
  logic [6:0] new_plru;
  logic [7:0] touch_onehot;
  logic [7:0] mru_onehot;
  logic [6:0] victim_plru;
  logic       victim_right;
  logic       victim_middle;
  logic       victim_low;

  // lookup at issue
  assign lookup_awake = set_awake[lookup_set];

  // state of the set in the decide stage
  assign cur_mru = set_mru[update_set];
  assign cur_plru = set_plru[update_set];

  assign touch_onehot = 8'b1 << touch_way;
  assign mru_onehot = 8'b1 << cur_mru;

  // The way that stops being MRU stays awake, so a set that alternates between two ways
  // is predicted on both. A hit on the MRU way puts the mask back to that way alone.
  always_comb begin
    new_mru = touch_way;
    if (touch_way == cur_mru) begin
      new_awake = mru_onehot;
    end else begin
      new_awake = touch_onehot | mru_onehot;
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

endmodule
