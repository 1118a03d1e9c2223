`timescale 1ns/1ps

package sumatra_l2_tb_pkg;

class sumatra_l2_bench;

  // opcodes and status
  localparam logic [3:0] OP_READ       = 4'd0;
  localparam logic [3:0] OP_WRITE      = 4'd1;
  localparam logic [3:0] OP_FILL       = 4'd2;
  localparam logic [3:0] OP_EVICT      = 4'd3;
  localparam logic [3:0] OP_INVALIDATE = 4'd4;

  localparam logic [1:0] ST_OKAY  = 2'd0;
  localparam logic [1:0] ST_MISS  = 2'd1;
  localparam logic [1:0] ST_DIRTY = 2'd2;
  localparam logic [1:0] ST_ERROR = 2'd3;

  localparam logic [5:0] FLUSH_ID = 6'd63;

  // register map
  localparam logic [11:0] REG_CTRL    = 12'h000;
  localparam logic [11:0] REG_WINDOW  = 12'h004;
  localparam logic [11:0] REG_SHRINK  = 12'h008;
  localparam logic [11:0] REG_GROW    = 12'h00C;
  localparam logic [11:0] REG_HOLD    = 12'h010;
  localparam logic [11:0] REG_BIST    = 12'h014;
  localparam logic [11:0] REG_PARITY  = 12'h018;
  localparam logic [11:0] REG_STATUS  = 12'h020;
  localparam logic [11:0] REG_COUNTERS = 12'h100;

  // CTRL values: PRED_EN, CAP_MODE, CG_FORCE_ON
  localparam logic [31:0] CTRL_RESET      = 32'h1;
  localparam logic [31:0] CTRL_FULL       = 32'h3;
  localparam logic [31:0] CTRL_HALF       = 32'h5;
  localparam logic [31:0] CTRL_NOPRED_FULL = 32'h2;
  localparam logic [31:0] CTRL_AUTO       = 32'h7;

  // capacity state of a slice as the scoreboard knows it
  localparam int CAP_FULL      = 0;
  localparam int CAP_HALF      = 1;
  localparam int CAP_SHRINKING = 2;
  localparam int CAP_GROWING   = 3;

  localparam int PREDICTED_BOUND   = 14;
  localparam int UNPREDICTED_BOUND = 16;
  localparam int PREDICTED_IDLE    = 12;
  localparam int UNPREDICTED_IDLE  = 14;

  // fixed lists
  logic [11:0] unmapped_addresses [5] = '{12'h01C, 12'h024, 12'h0FC, 12'h180, 12'hFFC};
  logic [7:0]  bist_masks [3] = '{8'h0F, 8'hF0, 8'hFF};
  string       vector_files [8] = '{"tests/cases/slice_hazards.txt", "tests/cases/slice_random.txt",
                                     "tests/cases/murphi_fill_over_dirty.txt", "tests/cases/murphi_fill_victim_buffer.txt",
                                     "tests/cases/murphi_same_set_hold.txt", "tests/cases/murphi_tag_port.txt",
                                     "tests/cases/murphi_victim_refill.txt", "tests/cases/half_workload.txt"};

  // run options
  bit          trace;
  string       test_name;
  int unsigned seed;
  real         clk_period;
  real         pclk_period;

  function new(string test_name, int unsigned seed, real clk_period, real pclk_period);
    this.test_name = test_name;
    this.seed = seed;
    this.clk_period = clk_period;
    this.pclk_period = pclk_period;
    trace = $test$plusargs("trace");
  endfunction

  // cycle count and failure
  longint cycle;
  bit     failed;

  // only the first failure is reported, since $finish lets the current time step run on
  function void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (test=%s seed=%0d time=%0.3f ns cycle=%0d)", reason, test_name, seed, $realtime, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // scoreboard model of the cache contents
  logic [24:0]  m_tag   [8][64][8];
  bit           m_valid [8][64][8];
  bit           m_dirty [8][64][8];
  bit           m_bad   [8][64][8];
  logic [511:0] m_data  [8][64][8];
  logic [6:0]   m_plru  [8][64];
  logic [6:0]   m_plru_known [8][64];

  int           m_cap         [8];
  longint       m_cap_change  [8];
  bit           m_bist_flush  [8];
  int           m_inject_way  [8];
  longint       m_accesses    [8];
  longint       m_hits        [8];
  longint       m_misses      [8];
  longint       m_errors      [8];
  longint       m_parity      [8];
  longint       m_flushes     [8];

  // BIST under a request stream, where the flush writebacks tell on which side of the start a request fell
  bit           walk_sides;
  longint       walk_first      [8];
  longint       walk_last       [8];
  longint       walk_answered   [8];
  int           answered_before [8];
  int           answered_after  [8];

  function void model_clear();
    for (int s = 0; s < 8; s++) begin
      for (int set = 0; set < 64; set++)
        for (int w = 0; w < 8; w++) begin
          m_valid[s][set][w] = 1'b0;
          m_dirty[s][set][w] = 1'b0;
          m_bad[s][set][w] = 1'b0;
          m_tag[s][set][w] = '0;
          m_data[s][set][w] = '0;
        end
      for (int set = 0; set < 64; set++) begin
        m_plru[s][set] = '0;
        m_plru_known[s][set] = '1;
      end
      m_cap[s] = CAP_FULL;
      m_cap_change[s] = 0;
      m_bist_flush[s] = 1'b0;
      m_inject_way[s] = -1;
      m_accesses[s] = 0;
      m_hits[s] = 0;
      m_misses[s] = 0;
      m_errors[s] = 0;
      m_parity[s] = 0;
      m_flushes[s] = 0;
    end
  endfunction

  function int find_way(int s, int set, logic [24:0] tag);
    for (int w = 0; w < 8; w++)
      if (m_valid[s][set][w] && !m_bad[s][set][w] && m_tag[s][set][w] == tag)
        return w;
    return -1;
  endfunction

  function bit row_bad(int s, int set);
    for (int w = 0; w < 8; w++)
      if (m_bad[s][set][w])
        return 1'b1;
    return 1'b0;
  endfunction

  // a clean line in ways 4 to 7 may already be gone while the shrink walk runs
  function bit line_uncertain(int s, int set, int w);
    return m_cap[s] == CAP_SHRINKING && w >= 4 && !m_dirty[s][set][w];
  endfunction

  function logic [39:0] line_address(int s, int set, logic [24:0] tag);
    logic [39:0] a;
    a = '0;
    a[39:15] = tag;
    a[14:9] = set[5:0];
    a[8:6] = s[2:0];
    return a;
  endfunction

  function void invalidate(int s, int set, int w);
    m_valid[s][set][w] = 1'b0;
    m_dirty[s][set][w] = 1'b0;
  endfunction

  function void row_written(int s, int set);
    if (m_inject_way[s] >= 0) begin
      m_bad[s][set][m_inject_way[s]] = 1'b1;
      m_inject_way[s] = -1;
    end
  endfunction

  // expected response beats
  typedef struct {
    logic [1:0]   status;
    logic [127:0] data;
    logic [127:0] mask;
  } beat_t;

  typedef struct {
    logic [3:0]   opcode;
    logic [39:0]  addr;
    logic [5:0]   id;
    logic [511:0] data;
    longint       accept_cycle;
    int           probe;
    bit           after_wipe;
  } pending_t;

  typedef struct {
    logic [3:0]   opcode;
    logic [39:0]  addr;
    logic [5:0]   id;
    logic [511:0] data;
    int           probe;
    bit           after_wipe;
  } request_t;

  pending_t pend [8][$];
  int       id_owner [64];
  int       id_count [64];

  beat_t    expect_beats [$];
  bit       response_open;
  logic [5:0] response_id;

  function beat_t make_beat(logic [1:0] status, logic [127:0] data);
    beat_t b;
    b.status = status;
    b.data = data;
    b.mask = '1;
    return b;
  endfunction

  function logic [127:0] header(logic [39:0] victim, bit valid, bit dirty, int way);
    logic [127:0] h;
    h = '0;
    h[39:6] = victim[39:6];
    h[40] = valid;
    h[41] = dirty;
    h[44:42] = way[2:0];
    return h;
  endfunction

  // victim address bits are compared only when the victim is valid
  function beat_t header_beat(logic [39:0] victim, bit valid, bit dirty, int way);
    beat_t b;
    b = make_beat(ST_OKAY, header(victim, valid, dirty, way));
    if (!valid)
      b.mask[39:6] = '0;
    return b;
  endfunction

  function void push_line(int s, int set, int w, logic [1:0] status);
    for (int beat = 0; beat < 4; beat++)
      expect_beats.push_back(make_beat(status, m_data[s][set][w][128*beat +: 128]));
  endfunction

  // tree pseudo-LRU: node 0 picks the half, nodes 1 and 2 the pair, nodes 3 to 6 the way
  function void plru_touch(int s, int set, int w);
    int pair;
    pred_touch(s, set, w);
    pair = w / 2;
    m_plru[s][set][0] = (w < 4);
    m_plru_known[s][set][0] = 1'b1;
    m_plru[s][set][1 + w / 4] = (pair % 2 == 0);
    m_plru_known[s][set][1 + w / 4] = 1'b1;
    m_plru[s][set][3 + pair] = (w % 2 == 0);
    m_plru_known[s][set][3 + pair] = 1'b1;
  endfunction

  // returns the victim way, or -1 when a bit on its path is not known
  function int plru_victim(int s, int set, bit half);
    int upper;
    int pair;
    int leaf;
    upper = half ? 0 : m_plru[s][set][0];
    if (!half && !m_plru_known[s][set][0])
      return -1;
    if (!m_plru_known[s][set][1 + upper])
      return -1;
    pair = m_plru[s][set][1 + upper];
    if (!m_plru_known[s][set][3 + 2 * upper + pair])
      return -1;
    leaf = m_plru[s][set][3 + 2 * upper + pair];
    return 4 * upper + 2 * pair + leaf;
  endfunction

  // the way a FILL that misses must take under one capacity
  function bit fill_way_ok(int s, int set, int w, bit half);
    int ways;
    int victim;
    ways = half ? 4 : 8;
    for (int v = 0; v < ways; v++)
      if (!m_valid[s][set][v] && !m_bad[s][set][v])
        return w == v;
    if (w >= ways)
      return 1'b0;
    victim = plru_victim(s, set, half);
    return victim < 0 || victim == w;
  endfunction

  // around a capacity change a request accepted before the APB write ended may see either capacity
  function string check_fill_way(int s, int set, int w, longint accepted);
    bit may_full;
    bit may_half;
    bit early;
    early = accepted <= m_cap_change[s];
    case (m_cap[s])
      CAP_FULL:      begin may_full = 1'b1;   may_half = 1'b0;   end
      CAP_HALF:      begin may_full = 1'b0;   may_half = 1'b1;   end
      CAP_SHRINKING: begin may_full = early;  may_half = 1'b1;   end
      default:       begin may_full = 1'b1;   may_half = early;  end
    endcase
    if ((may_full && fill_way_ok(s, set, w, 1'b0)) || (may_half && fill_way_ok(s, set, w, 1'b1)))
      return "";
    return $sformatf("fill took way %0d; lowest invalid way and pseudo-LRU (%b) disagree, capacity state %0d",
                     w, m_plru[s][set], m_cap[s]);
  endfunction

  // predict the response of one request from the model, given its first beat
  function string model_apply(int s, pending_t p, logic [1:0] first_status, logic [127:0] first_data);
    int          set;
    logic [24:0] tag;
    int          hit;
    int          w;
    string       why;

    set = p.addr[14:9];
    tag = p.addr[39:15];
    m_accesses[s]++;

    if (p.opcode > OP_INVALIDATE) begin
      m_errors[s]++;
      expect_beats.push_back(make_beat(ST_ERROR, '0));
      return "";
    end

    if (row_bad(s, set)) begin
      m_parity[s]++;
      m_errors[s]++;
      expect_beats.push_back(make_beat(ST_ERROR, '0));
      if (p.opcode == OP_FILL)
        m_plru_known[s][set] = '0;
      if (p.opcode == OP_INVALIDATE || p.opcode == OP_FILL)
        for (int v = 0; v < 8; v++)
          if (m_bad[s][set][v]) begin
            m_bad[s][set][v] = 1'b0;
            invalidate(s, set, v);
          end
      return "";
    end

    hit = find_way(s, set, tag);
    if (hit >= 0 && line_uncertain(s, set, hit)) begin
      bit gone;
      if (p.opcode == OP_FILL)
        gone = !(first_status == ST_OKAY && first_data[40] == 1'b0 && first_data[44:42] == hit[2:0]);
      else
        gone = first_status == ST_MISS;
      if (gone) begin
        invalidate(s, set, hit);
        hit = -1;
      end
    end

    if (hit >= 0)
      m_hits[s]++;
    else
      m_misses[s]++;

    case (p.opcode)
      OP_READ: begin
        if (hit >= 0) begin
          push_line(s, set, hit, ST_OKAY);
          plru_touch(s, set, hit);
        end else
          expect_beats.push_back(make_beat(ST_MISS, '0));
      end

      OP_WRITE: begin
        if (hit >= 0) begin
          expect_beats.push_back(make_beat(ST_OKAY, '0));
          if (!m_dirty[s][set][hit])
            row_written(s, set);
          m_data[s][set][hit] = p.data;
          m_dirty[s][set][hit] = 1'b1;
          plru_touch(s, set, hit);
        end else begin
          expect_beats.push_back(make_beat(ST_MISS, '0));
        end
      end

      OP_EVICT: begin
        if (hit >= 0) begin
          if (m_dirty[s][set][hit])
            push_line(s, set, hit, ST_DIRTY);
          else
            expect_beats.push_back(make_beat(ST_OKAY, '0));
          invalidate(s, set, hit);
          row_written(s, set);
        end else begin
          expect_beats.push_back(make_beat(ST_MISS, '0));
        end
      end

      OP_INVALIDATE: begin
        if (hit >= 0) begin
          expect_beats.push_back(make_beat(ST_OKAY, '0));
          invalidate(s, set, hit);
          row_written(s, set);
        end else begin
          expect_beats.push_back(make_beat(ST_MISS, '0));
        end
      end

      OP_FILL: begin
        if (hit >= 0) begin
          expect_beats.push_back(header_beat(line_address(s, set, tag), 1'b0, 1'b0, hit));
          m_data[s][set][hit] = p.data;
          m_dirty[s][set][hit] = 1'b0;
          row_written(s, set);
          plru_touch(s, set, hit);
        end else begin
          w = first_data[44:42];
          why = check_fill_way(s, set, w, p.accept_cycle);
          if (why != "")
            return why;
          if (m_valid[s][set][w] && line_uncertain(s, set, w) && first_data[40] == 1'b0)
            invalidate(s, set, w);
          if (m_valid[s][set][w]) begin
            expect_beats.push_back(header_beat(line_address(s, set, m_tag[s][set][w]), 1'b1, m_dirty[s][set][w], w));
            if (m_dirty[s][set][w])
              push_line(s, set, w, ST_DIRTY);
          end else begin
            expect_beats.push_back(header_beat('0, 1'b0, 1'b0, w));
          end
          m_tag[s][set][w] = tag;
          m_valid[s][set][w] = 1'b1;
          m_dirty[s][set][w] = 1'b0;
          m_data[s][set][w] = p.data;
          row_written(s, set);
          plru_touch(s, set, w);
        end
      end

      default: ;
    endcase
    return "";
  endfunction

  // flush writeback of a dirty line, unsolicited
  function string model_flush(logic [1:0] status, logic [127:0] data);
    int          s;
    int          set;
    int          w;
    logic [24:0] tag;

    s = data[8:6];
    set = data[14:9];
    tag = data[39:15];
    w = data[44:42];
    if (status != ST_OKAY)
      return $sformatf("flush header with status %0d", status);
    if (data[5:0] != 0 || data[127:45] != 0 || data[41:40] != 2'b11)
      return $sformatf("malformed flush header %h", data);
    if (!m_bist_flush[s] && m_cap[s] != CAP_SHRINKING)
      return $sformatf("flush writeback from slice %0d with no capacity change or BIST under way", s);
    if (!m_bist_flush[s] && w < 4)
      return $sformatf("shrink walk wrote back way %0d of slice %0d", w, s);
    if (!m_valid[s][set][w] || m_bad[s][set][w] || m_tag[s][set][w] != tag)
      return $sformatf("flush writeback of line %h, way %0d, which slice %0d does not hold", data[39:0], w, s);
    if (!m_dirty[s][set][w])
      return $sformatf("flush writeback of clean line %h", data[39:0]);
    expect_beats.push_back(make_beat(ST_OKAY, data));
    push_line(s, set, w, ST_DIRTY);
    invalidate(s, set, w);
    row_written(s, set);
    m_flushes[s]++;
    return "";
  endfunction

  // BIST leaves every row invalid after writing back each dirty line
  function void model_wipe(int s);
    for (int set = 0; set < 64; set++)
      for (int w = 0; w < 8; w++) begin
        if (m_valid[s][set][w] && m_dirty[s][set][w] && !m_bad[s][set][w])
          fail($sformatf("dirty line %h of slice %0d, way %0d, was lost by BIST", line_address(s, set, m_tag[s][set][w]), s, w));
        if (m_bad[s][set][w])
          m_parity[s]++;
        m_bad[s][set][w] = 1'b0;
        invalidate(s, set, w);
        m_plru_known[s][set] = '0;
      end
    m_bist_flush[s] = 1'b0;
  endfunction

  function void walk_clear();
    for (int s = 0; s < 8; s++) begin
      walk_first[s] = -1;
      walk_last[s] = -1;
      walk_answered[s] = -1;
      answered_before[s] = 0;
      answered_after[s] = 0;
    end
  endfunction

  function void walk_writeback(int s);
    if (walk_first[s] < 0)
      walk_first[s] = cycle;
    walk_last[s] = cycle;
  endfunction

  // A response before the first flush writeback is to a request placed before the start. A later
  // one must follow the whole walk, so no dirty line may be left, and it finds every line invalid.
  function void walk_response(int s, pending_t p);
    int dirty;
    if (walk_answered[s] >= 0) begin
      answered_after[s]++;
      return;
    end
    if (!m_bist_flush[s])
      return;
    if (walk_first[s] < 0) begin
      answered_before[s]++;
      return;
    end
    dirty = 0;
    for (int set = 0; set < 64; set++)
      for (int w = 0; w < 8; w++)
        if (m_valid[s][set][w] && m_dirty[s][set][w] && !m_bad[s][set][w])
          dirty++;
    if (dirty != 0)
      fail($sformatf("slice %0d answered %s ID %0d with %s at cycle %0d, between its BIST flush writebacks (the first at cycle %0d, %0d dirty lines still to come)",
                     s, opcode_name(p.opcode), p.id, status_name(seen_rsp_status), cycle, walk_first[s], dirty));
    walk_answered[s] = cycle;
    answered_after[s]++;
    model_wipe(s);
  endfunction

  // the shrink walk must leave ways 4 to 7 invalid with every dirty line written back
  function void model_shrink_done(int s);
    for (int set = 0; set < 64; set++)
      for (int w = 4; w < 8; w++) begin
        if (m_valid[s][set][w] && m_dirty[s][set][w] && !m_bad[s][set][w])
          fail($sformatf("dirty line %h of slice %0d, way %0d, was lost by the shrink walk", line_address(s, set, m_tag[s][set][w]), s, w));
        if (m_bad[s][set][w])
          m_parity[s]++;
        m_bad[s][set][w] = 1'b0;
        invalidate(s, set, w);
      end
    m_cap[s] = CAP_HALF;
  endfunction

  // way predictor of each set, stepped by the requests that step the tree
  localparam int ADD_AFTER  = 3;
  localparam int DROP_AFTER = 1;

  int         pred_mru      [8][64];
  int         pred_previous [8][64];
  logic [7:0] pred_awake    [8][64];
  int         pred_changes  [8][64];
  int         pred_uses     [8][64];

  function void pred_reset();
    for (int s = 0; s < 8; s++)
      for (int set = 0; set < 64; set++) begin
        pred_mru[s][set] = 0;
        pred_previous[s][set] = 0;
        pred_awake[s][set] = 8'h01;
        pred_changes[s][set] = 0;
        pred_uses[s][set] = 0;
      end
  endfunction

  // pred_changes counts the changes of MRU way in a row between the same two ways,
  // pred_uses the uses of the MRU way while a second way is awake
  function void pred_touch(int s, int set, int w);
    int mru;
    mru = pred_mru[s][set];
    if (w != mru) begin
      if (w == pred_previous[s][set])
        pred_changes[s][set] = pred_changes[s][set] < ADD_AFTER ? pred_changes[s][set] + 1 : ADD_AFTER;
      else
        pred_changes[s][set] = 1;
      pred_awake[s][set] = 8'(1 << w);
      if (pred_changes[s][set] >= ADD_AFTER)
        pred_awake[s][set][mru] = 1'b1;
      pred_previous[s][set] = mru;
      pred_mru[s][set] = w;
      pred_uses[s][set] = 0;
    end else if (DROP_AFTER == 1 || pred_awake[s][set] != 8'(1 << mru)) begin
      pred_uses[s][set]++;
      if (pred_uses[s][set] >= DROP_AFTER) begin
        pred_awake[s][set] = 8'(1 << mru);
        pred_changes[s][set] = 0;
        pred_uses[s][set] = 0;
      end
    end
  endfunction

  // a hit way in the awake mask, less the ways that the capacity disables
  function bit pred_hit_predicted(int s, int set, int w);
    logic [7:0] enabled;
    enabled = m_cap[s] == CAP_FULL ? 8'hFF : 8'h0F;
    return pred_awake[s][set][w] & enabled[w];
  endfunction

  // latency and throughput records
  int     predicted_max;
  int     unpredicted_max;
  int     predicted_count;
  int     unpredicted_count;
  bit     exact_latency;
  longint rsp_beats;
  longint req_beats;
  real    rsp_beat_time [$];
  real    req_beat_time [$];
  bit     record_rsp_times;
  bit     record_req_times;
  longint last_progress;

  // vector-file expectations by ID
  typedef struct {
    logic [1:0]   status;
    int           count;
    logic [127:0] data [5];
  } expectation_t;
  expectation_t file_expect [64][$];
  beat_t        seen_beats [$];

  // response monitor and checks
  logic         held_valid;
  logic [127:0] held_data;
  logic [5:0]   held_id;
  logic [1:0]   held_status;
  longint       response_start;
  int           response_probe;
  int           response_slice;

  function void init_state();
    drive_rst_n = 1'b0;
    drive_presetn = 1'b0;
    rst_n_fell = 0;
    presetn_fell = 0;
    edges_since_rst_n_fell = 0;
    edges_since_rst_n_rose = 0;
    release_cycle = 0;
    port_reopening = 1'b0;
    port_openings = 0;
    drive_apb_psel = 1'b0;
    drive_apb_penable = 1'b0;
    drive_apb_pwrite = 1'b0;
    drive_apb_paddr = '0;
    drive_apb_pwdata = '0;
    seen_req_valid = 1'b0;
    seen_req_ready = 1'b0;
    seen_rsp_valid = 1'b0;
    seen_rsp_ready = 1'b0;
    seen_apb_pready = 1'b0;
    response_open = 1'b0;
    held_valid = 1'b0;
    rsp_beats = 0;
    req_beats = 0;
    record_rsp_times = 1'b0;
    record_req_times = 1'b0;
    last_progress = 0;
    predicted_max = 0;
    unpredicted_max = 0;
    predicted_count = 0;
    unpredicted_count = 0;
    exact_latency = 1'b0;
    for (int i = 0; i < 64; i++) begin
      id_owner[i] = -1;
      id_count[i] = 0;
    end
    tx_beat = 0;
    gap_percent = 0;
    ready_percent = 100;
    driver_stop = 1'b0;
    apb_abort = 1'b0;
    hang_limit = 60000;
    tx_limit = 16;
    cycle = 0;
    drain_deadline = 0;
    idle_watch = 1'b0;
    clk_waiters = 0;
    pclk_waiters = 0;
    failed = 1'b0;
  endfunction

  // a vector file gives one EXPECT line per run of beats with one status
  function void finish_response();
    if (response_id != FLUSH_ID && file_expect[response_id].size() != 0) begin
      int index;
      index = 0;
      while (index < seen_beats.size()) begin
        expectation_t e;
        int           beats;
        if (file_expect[response_id].size() == 0)
          fail($sformatf("response to ID %0d has more beats than the vector file gives", response_id));
        e = file_expect[response_id].pop_front();
        beats = e.count == 0 ? 1 : e.count;
        for (int k = 0; k < beats; k++) begin
          if (index + k >= seen_beats.size())
            fail($sformatf("response to ID %0d has fewer beats than the vector file gives", response_id));
          if (seen_beats[index + k].status != e.status || seen_beats[index + k].data != (e.count == 0 ? '0 : e.data[k]))
            fail($sformatf("response to ID %0d beat %0d differs from the vector file: status %s data %h, file status %s",
                           response_id, index + k, status_name(seen_beats[index + k].status), seen_beats[index + k].data, status_name(e.status)));
        end
        index += beats;
      end
    end
    seen_beats.delete();
    response_open = 1'b0;
    -> response_done;
  endfunction

  function void response_beat();
    beat_t   expected;
    beat_t   seen;
    string   why;

    seen.status = seen_rsp_status;
    seen.data = seen_rsp_data;
    seen.mask = '1;

    if (!response_open) begin
      response_start = cycle;
      response_id = seen_rsp_id;
      response_probe = 0;
      if (seen_rsp_id == FLUSH_ID) begin
        if (walk_sides)
          walk_writeback(seen_rsp_data[8:6]);
        why = model_flush(seen_rsp_status, seen_rsp_data);
        if (why != "")
          fail(why);
        response_slice = seen_rsp_data[8:6];
      end else begin
        int       s;
        pending_t p;
        s = id_owner[seen_rsp_id];
        if (s < 0)
          fail($sformatf("response with ID %0d, which has no request outstanding", seen_rsp_id));
        if (pend[s].size() == 0 || pend[s][0].id != seen_rsp_id)
          fail($sformatf("slice %0d answered ID %0d out of order (oldest outstanding ID %0d)", s, seen_rsp_id, pend[s].size() ? pend[s][0].id : -1));
        p = pend[s].pop_front();
        id_count[seen_rsp_id]--;
        if (id_count[seen_rsp_id] == 0)
          id_owner[seen_rsp_id] = -1;
        if (walk_sides)
          walk_response(s, p);
        if (p.after_wipe && m_bist_flush[s])
          model_wipe(s);
        why = model_apply(s, p, seen_rsp_status, seen_rsp_data);
        if (why != "")
          fail($sformatf("slice %0d, %s, ID %0d, address %h: %s", s, opcode_name(p.opcode), p.id, p.addr, why));
        response_slice = s;
        if (p.probe != 0) begin
          int latency;
          latency = int'(cycle - p.accept_cycle) - 1;
          if (exact_latency && latency != (p.probe == 1 ? PREDICTED_IDLE : UNPREDICTED_IDLE))
            fail($sformatf("slice %0d, READ of %h: %s hit took %0d cycles in an idle cache", s, p.addr,
                           p.probe == 1 ? "predicted" : "unpredicted", latency));
          if (p.probe == 1) begin
            predicted_count++;
            if (latency > predicted_max)
              predicted_max = latency;
          end else begin
            unpredicted_count++;
            if (latency > unpredicted_max)
              unpredicted_max = latency;
          end
        end
      end
      response_open = 1'b1;
    end

    if (expect_beats.size() == 0)
      fail($sformatf("extra response beat with ID %0d", seen_rsp_id));
    expected = expect_beats.pop_front();
    if (seen_rsp_id != response_id)
      fail($sformatf("beat with ID %0d inside the response to ID %0d", seen_rsp_id, response_id));
    if (seen_rsp_status != expected.status || ((seen_rsp_data ^ expected.data) & expected.mask) != 0)
      fail($sformatf("response to ID %0d from slice %0d: got status %s data %h, expected status %s data %h",
                     seen_rsp_id, response_slice, status_name(seen_rsp_status), seen_rsp_data, status_name(expected.status), expected.data & expected.mask));
    seen_beats.push_back(seen);
    if (expect_beats.size() == 0)
      finish_response();
  endfunction

  // response side of one clk edge
  function void response_edge();
    if (!drive_rst_n) begin
      if (seen_req_ready !== 1'b0 && $realtime > rst_n_fell)
        fail("req_ready is not low while rst_n is asserted");
      if (seen_rsp_valid !== 1'b0 && $realtime > rst_n_fell)
        fail("rsp_valid is not low while rst_n is asserted");
      held_valid = 1'b0;
    end else begin
      if ($isunknown(seen_req_ready) || $isunknown(seen_rsp_valid) || $isunknown(seen_rsp_id) || $isunknown(seen_rsp_status))
        fail("req_ready, rsp_valid, rsp_id or rsp_status is unknown after reset");
      if (held_valid && (!seen_rsp_valid || seen_rsp_data !== held_data || seen_rsp_id !== held_id || seen_rsp_status !== held_status))
        fail("a response beat changed or was withdrawn before rsp_ready took it");
      if (seen_rsp_valid && seen_rsp_ready) begin
        if (trace)
          $display("%0d: response ID %0d %s %h", cycle, seen_rsp_id, status_name(seen_rsp_status), seen_rsp_data);
        rsp_beats++;
        last_progress = cycle;
        if (record_rsp_times)
          rsp_beat_time.push_back($realtime);
        response_beat();
      end
      held_valid = seen_rsp_valid && !seen_rsp_ready;
      held_data = seen_rsp_data;
      held_id = seen_rsp_id;
      held_status = seen_rsp_status;
    end
  endfunction

  // request driver
  request_t tx_queue [$];
  int       tx_beat;
  int       gap_percent;
  int       ready_percent;
  bit       driver_stop;
  longint   first_beat_cycle;

  function int beats_of(logic [3:0] opcode);
    return (opcode == OP_WRITE || opcode == OP_FILL) ? 4 : 1;
  endfunction

  bit           started;

  // inputs that the module drives from these when pins_changed fires
  event         pins_changed;
  logic         drive_rst_n;
  logic         drive_presetn;
  logic         drive_apb_psel;
  logic         drive_apb_penable;
  logic         drive_apb_pwrite;
  logic [11:0]  drive_apb_paddr;
  logic [31:0]  drive_apb_pwdata;

  // an edge in the same time step as an assertion may sample the port before the reset reaches it, so it is not checked
  realtime      rst_n_fell;
  realtime      presetn_fell;

  function void set_rst_n(logic value);
    if (drive_rst_n !== 1'b0 && value === 1'b0) begin
      rst_n_fell = $realtime;
      edges_since_rst_n_fell = 0;
    end
    if (drive_rst_n !== 1'b1 && value === 1'b1)
      release_cycle = cycle;
    drive_rst_n = value;
    -> pins_changed;
  endfunction

  function void set_presetn(logic value);
    if (drive_presetn !== 1'b0 && value === 1'b0)
      presetn_fell = $realtime;
    drive_presetn = value;
    -> pins_changed;
  endfunction

  function void set_apb(logic psel, logic penable, logic pwrite, logic [11:0] paddr, logic [31:0] pwdata);
    drive_apb_psel = psel;
    drive_apb_penable = penable;
    drive_apb_pwrite = pwrite;
    drive_apb_paddr = paddr;
    drive_apb_pwdata = pwdata;
    -> pins_changed;
  endfunction

  // ports as the module sampled them at the last edge of their clock
  logic         seen_req_valid;
  logic [39:0]  seen_req_addr;
  logic [3:0]   seen_req_opcode;
  logic [5:0]   seen_req_id;
  logic [127:0] seen_req_data;
  logic         seen_rsp_ready;
  logic         seen_req_ready;
  logic         seen_rsp_valid;
  logic [127:0] seen_rsp_data;
  logic [5:0]   seen_rsp_id;
  logic [1:0]   seen_rsp_status;
  logic [31:0]  seen_apb_prdata;
  logic         seen_apb_pready;
  logic         seen_apb_pslverr;
  event         clk_tick;
  event         request_taken;
  event         response_done;
  longint       drain_deadline;
  bit           idle_watch;
  event         pclk_tick;
  logic         next_req_valid;
  logic [39:0]  next_req_addr;
  logic [3:0]   next_req_opcode;
  logic [5:0]   next_req_id;
  logic [127:0] next_req_data;
  logic         next_rsp_ready;

  // request side of one clk edge
  function void request_edge();
    if (trace && seen_req_valid)
      $display("%0d: req_valid %s %h ID %0d data %h ready %b", cycle, opcode_name(seen_req_opcode), seen_req_addr, seen_req_id, seen_req_data, seen_req_ready);
    if (!drive_rst_n || driver_stop) begin
      next_req_valid = 1'b0;
      tx_beat = 0;
    end else begin
      if (seen_req_valid && seen_req_ready) begin
        request_t r;
        r = tx_queue[0];
        req_beats++;
        last_progress = cycle;
        if (record_req_times)
          req_beat_time.push_back($realtime);
        if (tx_beat == 0)
          first_beat_cycle = cycle;
        tx_beat++;
        if (tx_beat == beats_of(r.opcode)) begin
          pending_t p;
          p.opcode = r.opcode;
          p.addr = r.addr;
          p.id = r.id;
          p.data = r.data;
          p.accept_cycle = first_beat_cycle;
          p.probe = r.probe;
          p.after_wipe = r.after_wipe;
          pend[r.addr[8:6]].push_back(p);
          if (trace)
            $display("%0d: request %s %h ID %0d to slice %0d", cycle, opcode_name(r.opcode), r.addr, r.id, r.addr[8:6]);
          void'(tx_queue.pop_front());
          tx_beat = 0;
          -> request_taken;
        end
      end

      if (seen_req_valid && !seen_req_ready) begin
        next_req_valid = 1'b1;
      end else if (tx_queue.size() != 0 && ($urandom_range(99) >= gap_percent)) begin
        next_req_valid = 1'b1;
        next_req_addr = tx_queue[0].addr;
        next_req_opcode = tx_queue[0].opcode;
        next_req_id = tx_queue[0].id;
        next_req_data = tx_queue[0].data[128*tx_beat +: 128];
      end else begin
        next_req_valid = 1'b0;
        next_req_addr = '0;
        next_req_opcode = '0;
        next_req_id = '0;
        next_req_data = '0;
      end
    end
    next_rsp_ready = ($urandom_range(99) < ready_percent);
  endfunction

  // Counted from the edge E at which the synchronized rst_n rises, the second after the release,
  // the last tag walk ends at E + 67, the port-open flag rises at E + 68 and req_ready, a
  // register that takes that flag, at E + 69. It is seen high at the edge after it rose.
  localparam int OPEN_EDGE = 69;

  longint release_cycle;
  bit     port_reopening;
  int     port_openings;

  function void reset_order_edge();
    if (drive_rst_n !== 1'b1) begin
      port_reopening = 1'b1;
    end else if (port_reopening && seen_req_ready === 1'b1) begin
      if (cycle - release_cycle - 2 != OPEN_EDGE)
        fail($sformatf("req_ready rose at edge E + %0d after a core reset, the reset order gives E + %0d",
                       cycle - release_cycle - 2, OPEN_EDGE));
      if (tx_queue.size() != 0 && !driver_stop && seen_req_valid !== 1'b1)
        fail("a request waited through the reset but was not offered in the first cycle of req_ready");
      port_reopening = 1'b0;
      port_openings++;
    end
  endfunction

  // one clk edge: checks, scoreboard and the next request beat, which the module drives
  function void clock_edge();
    reset_order_edge();
    response_edge();
    request_edge();
    check_drain();
    if (drive_rst_n && outstanding() != 0 && cycle - last_progress > hang_limit)
      fail($sformatf("no beat moved for %0d cycles with %0d requests outstanding", hang_limit, outstanding()));
    cycle++;
  endfunction

  // The core reset reaches the pclk side through a reset synchronizer and a two-flop
  // synchronizer, and its refresh needs at least two pclk edges after the release. Only the
  // first three pclk edges after rst_n falls may still see an access that finished before it.
  int edges_since_rst_n_fell;
  int edges_since_rst_n_rose;

  function void pclk_edge();
    if (!drive_presetn && seen_apb_pready !== 1'b0 && $realtime > presetn_fell)
      fail("apb_pready is not low while presetn is asserted");
    if ($realtime > rst_n_fell && edges_since_rst_n_fell < 4)
      edges_since_rst_n_fell++;
    if (drive_rst_n !== 1'b1)
      edges_since_rst_n_rose = 0;
    else if (edges_since_rst_n_rose < 3)
      edges_since_rst_n_rose++;
    if (edges_since_rst_n_fell > 3 && edges_since_rst_n_rose <= 2 && seen_apb_pready === 1'b1)
      fail("apb_pready rose between a core reset and the refresh after it");
  endfunction

  // outstanding work
  function int outstanding();
    int n;
    n = tx_queue.size();
    for (int s = 0; s < 8; s++)
      n += pend[s].size();
    return n;
  endfunction

  // request issue
  int tx_limit;

  function bit id_free_for(int id, int s);
    return id != FLUSH_ID && (id_owner[id] < 0 || id_owner[id] == s);
  endfunction

  task issue(input logic [3:0] opcode, input logic [39:0] addr, input int id = -1,
                       input logic [511:0] data = '0, input int probe = 0, input bit after_wipe = 1'b0,
                       input bit first = 1'b0);
    request_t r;
    int       s;
    int       tries;
    s = addr[8:6];
    while (tx_queue.size() >= tx_limit && !first)
      @(request_taken);
    tries = 0;
    if (id < 0) begin
      id = $urandom_range(62);
      while (!id_free_for(id, s)) begin
        id = $urandom_range(62);
        tries++;
        if (tries > 200) begin
          @(response_done);
          tries = 0;
        end
      end
    end else begin
      while (!(id_owner[id] < 0 || id_owner[id] == s))
        @(response_done);
    end
    id_owner[id] = s;
    id_count[id]++;
    r.opcode = opcode;
    r.addr = addr;
    r.id = id[5:0];
    r.data = data;
    r.probe = probe;
    r.after_wipe = after_wipe;
    if (first && (next_req_valid || tx_beat != 0))
      fail($sformatf("first-cycle %s for ID %0d queued while the port holds a beat of ID %0d", opcode_name(opcode), id, next_req_id));
    if (first)
      tx_queue.push_front(r);
    else
      tx_queue.push_back(r);
  endtask

  function logic [511:0] random_line();
    logic [511:0] d;
    for (int i = 0; i < 16; i++)
      d[32*i +: 32] = $urandom();
    return d;
  endfunction

  function logic [39:0] make_address(int s, int set, int tag, int beat = 0);
    logic [39:0] a;
    a = '0;
    a[39:15] = tag[24:0];
    a[14:9] = set[5:0];
    a[8:6] = s[2:0];
    a[5:4] = beat[1:0];
    return a;
  endfunction

  // the module raises the tick events only while a task waits for them
  int clk_waiters;
  int pclk_waiters;

  task clk_wait();
    clk_waiters++;
    @(clk_tick);
    clk_waiters--;
  endtask

  task pclk_wait();
    pclk_waiters++;
    @(pclk_tick);
    pclk_waiters--;
  endtask

  // wait until every request is answered, sleeping on events rather than on every clock edge
  task drain(input int limit = 40000);
    drain_deadline = cycle + limit;
    while (outstanding() != 0 || response_open)
      @(response_done or request_taken);
    drain_deadline = 0;
    wait_cycles(8);
  endtask

  function void check_drain();
    if (drain_deadline != 0 && cycle > drain_deadline)
      fail($sformatf("%0d requests still unanswered at the deadline (queued %0d, slices %0d %0d %0d %0d %0d %0d %0d %0d)",
                     outstanding(), tx_queue.size(), pend[0].size(), pend[1].size(), pend[2].size(), pend[3].size(),
                     pend[4].size(), pend[5].size(), pend[6].size(), pend[7].size()));
    if (idle_watch && seen_rsp_valid !== 1'b0)
      fail("rsp_valid rose with no request outstanding");
    if (idle_watch && seen_req_ready !== 1'b1)
      fail("req_ready dropped while idle");
  endfunction

  task wait_cycles(input int n);
    if (n <= 2) begin
      repeat (n) clk_wait();
    end else begin
      #((n - 0.5) * clk_period);
      clk_wait();
    end
  endtask

  // cycles without a moving beat before the bench gives up
  longint hang_limit;

  // APB master
  bit apb_abort;

  task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waited;
    aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    pclk_wait();
    #1;
    set_apb(1'b1, 1'b0, write, addr, wdata);
    pclk_wait();
    #1;
    set_apb(1'b1, 1'b1, write, addr, wdata);
    waited = 0;
    forever begin
      pclk_wait();
      if (!drive_presetn || apb_abort) begin
        aborted = 1'b1;
        break;
      end
      if (seen_apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 4000)
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", addr));
    end
    if (!aborted) begin
      rdata = seen_apb_prdata;
      slverr = seen_apb_pslverr;
    end
    if (trace)
      $display("%0d: APB %s %h data %h%s%s", cycle, write ? "write" : "read", addr, write ? wdata : rdata, slverr ? " PSLVERR" : "", aborted ? " abandoned" : "");
    #1;
    set_apb(1'b0, 1'b0, 1'b0, addr, wdata);
  endtask

  task apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_access(1'b1, addr, data, rdata, slverr, aborted);
    if (aborted)
      fail($sformatf("APB write of %h aborted", addr));
    if (slverr)
      fail($sformatf("APB write of %h answered PSLVERR", addr));
  endtask

  task apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_access(1'b0, addr, '0, data, slverr, aborted);
    if (aborted)
      fail($sformatf("APB read of %h aborted", addr));
    if (slverr)
      fail($sformatf("APB read of %h answered PSLVERR", addr));
    if ($isunknown(data))
      fail($sformatf("APB read of %h returned unknown bits %h", addr, data));
  endtask

  task apb_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("APB register %h reads %h, expected %h", addr, data & mask, value & mask));
  endtask

  // resets
  task assert_rst_n();
    clk_wait();
    #(clk_period * 0.3);
    set_rst_n(1'b0);
    model_clear_all();
    if (trace)
      $display("%0d: rst_n asserted", cycle);
  endtask

  task release_rst_n();
    clk_wait();
    #(clk_period * 0.4);
    set_rst_n(1'b1);
    if (trace)
      $display("%0d: rst_n released", cycle);
  endtask

  task pulse_rst_n(input int length = 8);
    assert_rst_n();
    repeat (length - 1) clk_wait();
    release_rst_n();
  endtask

  task wait_ready(input int limit = 2000);
    int n;
    n = 0;
    while (seen_req_ready !== 1'b1) begin
      clk_wait();
      n++;
      if (n > limit)
        fail($sformatf("req_ready still low %0d cycles after reset", limit));
    end
  endtask

  task power_on();
    set_rst_n(1'b0);
    set_presetn(1'b0);
    model_clear();
    repeat (4 + $urandom_range(3)) pclk_wait();
    repeat (3) clk_wait();
    fork
      begin
        #($urandom_range(700) * 0.01);
        set_presetn(1'b1);
      end
      begin
        #($urandom_range(900) * 0.01);
        release_rst_n();
      end
    join
    wait_ready();
  endtask

  // control and status
  task check_reset_values();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    apb_expect(REG_CTRL, CTRL_RESET, 32'hF);
    apb_expect(REG_WINDOW, 32'd1024, 32'hFFFF);
    apb_expect(REG_SHRINK, 32'd16, 32'hFFFF);
    apb_expect(REG_GROW, 32'd64, 32'hFFFF);
    apb_expect(REG_HOLD, 32'h1004, 32'hFFFF);
    apb_expect(REG_BIST, 32'h0);
    apb_expect(REG_PARITY, 32'h0);
    // upper bits are not stored, read-only words ignore writes, misaligned addresses are refused
    apb_write(REG_WINDOW, 32'hABCD_0123);
    apb_expect(REG_WINDOW, 32'h0000_0123);
    apb_write(REG_WINDOW, 32'd1024);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_COUNTERS, 32'h1234_5678);
    apb_expect(REG_COUNTERS, 32'h0);
    apb_access(1'b1, 12'h002, 32'h0, data, slverr, aborted);
    if (!slverr)
      fail("a write to a misaligned APB address gave no PSLVERR");
    apb_expect(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
    apb_expect(REG_WINDOW, 32'd1024, 32'hFFFF_FFFF);
    foreach (unmapped_addresses[i]) begin
      apb_access(1'b0, unmapped_addresses[i], '0, data, slverr, aborted);
      if (!slverr || data != 0)
        fail($sformatf("unmapped APB address %h gave PSLVERR %0d, data %h", unmapped_addresses[i], slverr, data));
    end
  endtask

  task read_status(output logic [7:0] half, output logic [7:0] done, output logic [7:0] failed, output logic [7:0] busy);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    half = data[7:0];
    done = data[15:8];
    failed = data[23:16];
    busy = data[31:24];
  endtask

  task wait_status(input logic [7:0] half_want, input logic [7:0] half_mask, input int limit_us = 200);
    logic [7:0] half;
    logic [7:0] done;
    logic [7:0] failed;
    logic [7:0] busy;
    realtime    start;
    start = $realtime;
    forever begin
      read_status(half, done, failed, busy);
      if ((half & half_mask) == (half_want & half_mask) && (busy & half_mask) == 0)
        break;
      if ($realtime - start > limit_us * 1000.0)
        fail($sformatf("STATUS half %h busy %h, waited for half %h under mask %h", half, busy, half_want, half_mask));
      repeat (4) pclk_wait();
    end
  endtask

  // counters against the model
  task check_counters(input bit exact_hits);
    logic [31:0] data;
    for (int s = 0; s < 8; s++) begin
      apb_read(REG_COUNTERS + 12'h10 * s, data);
      if (data != m_accesses[s][31:0])
        fail($sformatf("ACCESS_%0d reads %0d, expected %0d", s, data, m_accesses[s]));
      if (exact_hits) begin
        apb_read(REG_COUNTERS + 12'h10 * s + 12'h4, data);
        if (data != m_hits[s][31:0])
          fail($sformatf("HIT_%0d reads %0d, expected %0d", s, data, m_hits[s]));
        apb_read(REG_COUNTERS + 12'h10 * s + 12'h8, data);
        if (data != m_misses[s][31:0])
          fail($sformatf("MISS_%0d reads %0d, expected %0d", s, data, m_misses[s]));
      end
      apb_read(REG_COUNTERS + 12'h10 * s + 12'hC, data);
      if (data[15:0] != m_parity[s][15:0])
        fail($sformatf("PARITY_%0d reads %0d, expected %0d", s, data[15:0], m_parity[s]));
    end
  endtask

  // traffic helpers
  function string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_READ:       return "READ";
      OP_WRITE:      return "WRITE";
      OP_FILL:       return "FILL";
      OP_EVICT:      return "EVICT";
      OP_INVALIDATE: return "INVALIDATE";
      default:       return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  function string status_name(logic [1:0] status);
    case (status)
      ST_OKAY:  return "OKAY";
      ST_MISS:  return "MISS";
      ST_DIRTY: return "DIRTY";
      default:  return "ERROR";
    endcase
  endfunction

  // fill every way of the given sets in every slice; tags start at base
  task fill_sets(input int first_set, input int sets, input int ways, input int base, input int dirty_percent = 0);
    for (int set = first_set; set < first_set + sets; set++)
      for (int w = 0; w < ways; w++)
        for (int s = 0; s < 8; s++) begin
          logic [39:0] a;
          a = make_address(s, set, base + w);
          issue(OP_FILL, a, -1, random_line());
          if ($urandom_range(99) < dirty_percent)
            issue(OP_WRITE, a, -1, random_line());
        end
  endtask

  // random opcode over a small footprint, so that sets overflow and victims are dirty
  task random_request(input int sets, input int tags, input int set_base = 0, input int bad_percent = 3);
    int          s;
    int          set;
    int          tag;
    int          pick;
    logic [3:0]  opcode;
    s = $urandom_range(7);
    set = set_base + $urandom_range(sets - 1);
    tag = 1 + $urandom_range(tags - 1);
    pick = $urandom_range(99);
    if (pick < bad_percent)
      opcode = 4'd5 + $urandom_range(10);
    else if (pick < 35)
      opcode = OP_READ;
    else if (pick < 55)
      opcode = OP_WRITE;
    else if (pick < 82)
      opcode = OP_FILL;
    else if (pick < 91)
      opcode = OP_EVICT;
    else
      opcode = OP_INVALIDATE;
    issue(opcode, make_address(s, set, tag, $urandom_range(3)), -1, random_line());
  endtask

  // runs
  function int stream_id(int line);
    int id;
    id = ((line / 8) % 8) * 8 + line % 8;
    return id == FLUSH_ID ? 7 : id;
  endfunction

  // the 256 KB region at address 0, one line after another
  task fill_region(input logic [3:0] opcode);
    for (int line = 0; line < 4096; line++)
      issue(opcode, 40'(line) << 6, stream_id(line), random_line());
  endtask

  task run_stream_nopred();
    int  first;
    int  last;
    real gbps;
    apb_write(REG_CTRL, CTRL_NOPRED_FULL);
    tx_limit = 64;
    fill_region(OP_FILL);
    drain();

    rsp_beat_time.delete();
    record_rsp_times = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int line = 0; line < 4096; line++)
        issue(OP_READ, 40'(line) << 6, stream_id(line));
    end
    drain();
    record_rsp_times = 1'b0;

    // the second pass is the last 16,384 beats
    last = rsp_beat_time.size() - 1;
    first = last + 1 - 16384;
    if (first < 16384)
      fail($sformatf("only %0d read beats recorded", rsp_beat_time.size()));
    gbps = 16.0 * (last - first + 1) / (rsp_beat_time[last] - rsp_beat_time[first]);
    $display("stream: %0d read beats in the second pass over %0.1f ns", last - first + 1, rsp_beat_time[last] - rsp_beat_time[first]);
    $display("FIGURE read_gbps %0.3f", gbps);
    check_counters(1'b1);
  endtask

  task run_write_stream();
    int  first;
    int  last;
    real gbps;
    apb_write(REG_CTRL, CTRL_FULL);
    tx_limit = 64;
    fill_region(OP_FILL);
    drain();

    req_beat_time.delete();
    record_req_times = 1'b1;
    fill_region(OP_WRITE);
    drain();
    record_req_times = 1'b0;

    first = 1000;
    last = req_beat_time.size() - 1;
    if (last - first < 1000)
      fail($sformatf("only %0d write beats recorded", req_beat_time.size()));
    gbps = 16.0 * (last - first + 1) / (req_beat_time[last] - req_beat_time[first]);
    $display("stream: %0d write beats, %0d after the first 1000 over %0.1f ns", req_beat_time.size(), last - first + 1,
             req_beat_time[last] - req_beat_time[first]);
    $display("FIGURE write_gbps %0.3f", gbps);

    for (int line = 0; line < 4096; line += 7)
      issue(OP_READ, 40'(line) << 6, stream_id(line));
    drain();
    check_counters(1'b1);
  endtask

  // one request at a time
  task single(input logic [3:0] opcode, input logic [39:0] addr, input int probe = 0,
                        input logic [511:0] data = '0);
    issue(opcode, addr, -1, data, probe);
    drain(4000);
  endtask

  // FILL A, B, C, then READ C (predicted), READ A (outside), READ A (predicted)
  // one READ on an otherwise idle path, the next slice's READ only after this response has left.
  // The slice has nothing outstanding, so the model's predictor holds the mask that the READ
  // will find, and the READ is classed from it.
  task spaced_read(input logic [39:0] addr);
    int s;
    int set;
    int w;
    int probe;
    s = addr[8:6];
    set = addr[14:9];
    w = find_way(s, set, addr[39:15]);
    if (w < 0 || pend[s].size() != 0)
      fail($sformatf("latency READ of %h is not a hit in an idle slice", addr));
    probe = pred_hit_predicted(s, set, w) ? 1 : 2;
    issue(OP_READ, addr, -1, '0, probe);
    while (tx_queue.size() != 0 || tx_beat != 0)
      clk_wait();
    wait_cycles(probe == 2 ? 18 : 16);
  endtask

  // A READ does not write its row, so READ hits of one set keep one line per 4 cycles.
  task same_set_stream();
    for (int s = 0; s < 8; s++) begin
      real span;
      rsp_beat_time.delete();
      record_rsp_times = 1'b1;
      for (int i = 0; i < 16; i++)
        issue(OP_READ, make_address(s, 63, 308));
      drain();
      record_rsp_times = 1'b0;
      span = (rsp_beat_time[rsp_beat_time.size() - 1] - rsp_beat_time[0]) / clk_period;
      $display("same-set stream: slice %0d, 16 lines in %0.0f cycles", s, span + 1);
      if (span + 1 > 16 * 4 + 2)
        fail($sformatf("slice %0d returned 16 READ hits of one set in %0.0f cycles", s, span + 1));
    end
  endtask

  // A READ holds no younger request, so READ hits of one set that alternate with
  // one-beat answers from the same set keep the response port busy in every cycle.
  task same_set_pairs();
    logic [3:0] second [3] = '{OP_INVALIDATE, OP_EVICT, 4'd9};
    foreach (second[k])
      for (int s = 0; s < 8; s++) begin
        real span;
        rsp_beat_time.delete();
        record_rsp_times = 1'b1;
        for (int i = 0; i < 16; i++) begin
          issue(OP_READ, make_address(s, 63, 308));
          issue(second[k], make_address(s, 63, 999));
        end
        drain();
        record_rsp_times = 1'b0;
        span = (rsp_beat_time[rsp_beat_time.size() - 1] - rsp_beat_time[0]) / clk_period;
        $display("same-set pairs: slice %0d, READ and %s, 80 beats in %0.0f cycles", s, opcode_name(second[k]), span + 1);
        if (span + 1 > 16 * 5 + 2)
          fail($sformatf("slice %0d answered 16 READ hits, each followed by %s of an absent line in the set, in %0.0f cycles",
                         s, opcode_name(second[k]), span + 1));
      end
  endtask

  // Every set of every slice is filled in way order, so its predictor and tree
  // are known. Ways 6, 7 and 6 are read, which adds the second way by the third
  // change of MRU way, then way 0, outside the prediction, and a ninth fill must
  // take the pseudo-LRU victim.
  task run_latency();
    int ways [4] = '{6, 7, 6, 0};
    tx_limit = 8;
    exact_latency = 1'b1;
    pred_reset();
    for (int set = 0; set < 64; set++) begin
      for (int w = 0; w < 8; w++)
        for (int s = 0; s < 8; s++)
          issue(OP_FILL, make_address(s, set, 300 + w), -1, random_line());
      drain();
      foreach (ways[k])
        for (int s = 0; s < 8; s++)
          spaced_read(make_address(s, set, 300 + ways[k]));
      for (int s = 0; s < 8; s++)
        issue(OP_FILL, make_address(s, set, 308), -1, random_line());
    end
    drain();
    exact_latency = 1'b0;
    same_set_stream();
    same_set_pairs();

    $display("latency: %0d predicted and %0d unpredicted hits measured", predicted_count, unpredicted_count);
    $display("FIGURE predicted_hit_latency %0d", predicted_max);
    $display("FIGURE unpredicted_hit_latency %0d", unpredicted_max);
    if (predicted_count == 0 || unpredicted_count == 0)
      fail("the latency run measured no hit of one kind");
    if (predicted_max > PREDICTED_BOUND)
      fail($sformatf("predicted hit took %0d cycles, bound %0d", predicted_max, PREDICTED_BOUND));
    if (unpredicted_max > UNPREDICTED_BOUND)
      fail($sformatf("unpredicted hit took %0d cycles, bound %0d", unpredicted_max, UNPREDICTED_BOUND));
    check_counters(1'b1);
  endtask

  task run_random();
    int requests;
    apb_write(REG_CTRL, CTRL_FULL);
    tx_limit = 8;
    requests = 3000;
    for (int i = 0; i < requests; i++) begin
      if (i % 500 == 0) begin
        gap_percent = $urandom_range(3) * 20;
        ready_percent = 40 + $urandom_range(6) * 10;
      end
      if (i == requests / 2) begin
        drain();
        apb_write(REG_CTRL, CTRL_NOPRED_FULL);
      end
      random_request(4, 12);
    end
    gap_percent = 0;
    ready_percent = 100;
    drain();
    check_counters(1'b0);
  endtask

  // back-to-back sequences on one set with no gaps
  task run_hazards();
    int s;
    int set;
    apb_write(REG_CTRL, CTRL_FULL);
    tx_limit = 16;
    gap_percent = 0;

    for (int round = 0; round < 8; round++) begin
      s = round;
      set = 3 * round + 1;
      ready_percent = (round % 2) ? 50 : 100;
      for (int t = 0; t < 8; t++)
        issue(OP_FILL, make_address(s, set, 400 + t), -1, random_line());
      issue(OP_WRITE, make_address(s, set, 400), -1, random_line());
      issue(OP_WRITE, make_address(s, set, 401), -1, random_line());

      // invalidate then invalidate in one set
      issue(OP_INVALIDATE, make_address(s, set, 400));
      issue(OP_INVALIDATE, make_address(s, set, 401));
      issue(OP_READ, make_address(s, set, 400));
      issue(OP_READ, make_address(s, set, 401));

      // evict then write in one set
      issue(OP_WRITE, make_address(s, set, 402), -1, random_line());
      issue(OP_EVICT, make_address(s, set, 402));
      issue(OP_WRITE, make_address(s, set, 402), -1, random_line());
      issue(OP_WRITE, make_address(s, set, 403), -1, random_line());
      issue(OP_READ, make_address(s, set, 402));

      // write then read, fill then read
      issue(OP_WRITE, make_address(s, set, 403), -1, random_line());
      issue(OP_READ, make_address(s, set, 403));
      issue(OP_FILL, make_address(s, set, 410), -1, random_line());
      issue(OP_READ, make_address(s, set, 410));
      issue(OP_FILL, make_address(s, set, 410), -1, random_line());
      issue(OP_READ, make_address(s, set, 410));

      // a fill that pushes out a dirty victim, then reads of both
      issue(OP_WRITE, make_address(s, set, 404), -1, random_line());
      issue(OP_WRITE, make_address(s, set, 405), -1, random_line());
      for (int t = 411; t < 416; t++)
        issue(OP_FILL, make_address(s, set, t), -1, random_line());
      for (int t = 400; t < 416; t++)
        issue(OP_READ, make_address(s, set, t));
      drain();
    end

    // short random bursts over three lines of one set, interleaved over slices
    for (int round = 0; round < 60; round++) begin
      ready_percent = (round % 3 == 0) ? 30 : 100;
      for (int i = 0; i < 24; i++) begin
        logic [3:0] opcode;
        int         pick;
        s = (round + (i % 2)) % 8;
        pick = $urandom_range(99);
        opcode = pick < 30 ? OP_READ : pick < 55 ? OP_WRITE : pick < 80 ? OP_FILL : pick < 90 ? OP_EVICT : OP_INVALIDATE;
        issue(opcode, make_address(s, 40 + round % 4, 500 + $urandom_range(2) + 16 * (i % 2)), -1, random_line());
      end
      drain();
    end

    ready_percent = 100;
    check_counters(1'b1);

    // the vector files assume a slice fresh from reset
    for (int f = 0; f < 7; f++) begin
      pulse_rst_n();
      wait_ready();
      run_vector_file(f, 1'b1);
    end
    check_counters(1'b1);
  endtask

  function logic [3:0] parse_opcode(string word);
    int value;
    if (word == "READ") return OP_READ;
    if (word == "WRITE") return OP_WRITE;
    if (word == "FILL") return OP_FILL;
    if (word == "EVICT") return OP_EVICT;
    if (word == "INVALIDATE") return OP_INVALIDATE;
    void'($sscanf(word, "%d", value));
    return value[3:0];
  endfunction

  function void split_words(string line, ref string words [$]);
    string word;
    word = "";
    for (int k = 0; k < line.len(); k++) begin
      if (line[k] == " " || line[k] == "\t" || line[k] == "\n" || line[k] == "\r") begin
        if (word.len() != 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[k])};
      end
    end
    if (word.len() != 0)
      words.push_back(word);
  endfunction

  // requests of a vector file back to back; EXPECT lines are checked as well as the model
  // the file is passed by its index, since a string argument to a task that waits is freed twice by the simulator
  task run_vector_file(input int index, input bit required);
    string path;
    int    fd;
    int    requests;
    string line;
    path = vector_files[index];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required)
        fail($sformatf("cannot open %s", path));
      return;
    end
    requests = 0;
    while (!$feof(fd)) begin
      string        words [$];
      logic [39:0]  addr;
      int           id;
      logic [127:0] d [5];
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 3 || line[0] == "#")
        continue;
      split_words(line, words);
      for (int k = 0; k < 5; k++)
        d[k] = '0;
      if (words[0] == "EXPECT") begin
        expectation_t e;
        if (words.size() < 3)
          fail($sformatf("%s: cannot read line %s", path, line));
        void'($sscanf(words[1], "%d", id));
        e.status = words[2] == "OKAY" ? ST_OKAY : words[2] == "MISS" ? ST_MISS : words[2] == "DIRTY" ? ST_DIRTY : ST_ERROR;
        e.count = words.size() - 3;
        for (int k = 0; k < 5 && k + 3 < words.size(); k++)
          void'($sscanf(words[k + 3], "%h", e.data[k]));
        file_expect[id].push_back(e);
      end else begin
        if (words.size() < 3)
          fail($sformatf("%s: cannot read line %s", path, line));
        void'($sscanf(words[1], "%h", addr));
        void'($sscanf(words[2], "%d", id));
        for (int k = 0; k < 4 && k + 3 < words.size(); k++)
          void'($sscanf(words[k + 3], "%h", d[k]));
        issue(parse_opcode(words[0]), addr, id, {d[3], d[2], d[1], d[0]});
        requests++;
      end
    end
    $fclose(fd);
    drain();
    $display("vectors: %s, %0d requests", path, requests);
  endtask

  // shrink to half and grow back to full under traffic
  task traffic_burst(input int requests, input int sets);
    for (int i = 0; i < requests; i++)
      random_request(sets, 14, 0, 0);
  endtask

  // READs of the lower ways of one set, the same number in every slice
  task lower_reads(input int set, input int base, input int count);
    for (int i = 0; i < count; i++)
      for (int s = 0; s < 8; s++)
        issue(OP_READ, make_address(s, set, base + i % 4));
    drain();
  endtask

  // Automatic control with a window of 8 accesses. No hit in ways 4 to 7 shrinks
  // the slice at the end of the first window after the return to automatic mode,
  // and a retry count of 4 grows it again after four half windows. Each step is
  // checked one access early as well, to pin the window and hold counts.
  task auto_capacity();
    logic [7:0] half;
    logic [7:0] done;
    logic [7:0] failed;
    logic [7:0] busy;
    longint     written;

    apb_write(REG_WINDOW, 32'd8);
    apb_write(REG_SHRINK, 32'd1);
    apb_write(REG_GROW, 32'hFFFF);
    apb_write(REG_HOLD, 32'h0400);
    fill_sets(8, 1, 8, 40, 100);
    lower_reads(8, 40, 2);

    apb_write(REG_CTRL, CTRL_AUTO);
    lower_reads(8, 40, 7);
    read_status(half, done, failed, busy);
    if (half != 8'h00)
      fail($sformatf("STATUS half %h after 7 accesses of an 8-access window in automatic mode", half));

    written = 0;
    for (int s = 0; s < 8; s++) begin
      written -= m_flushes[s];
      m_cap[s] = CAP_SHRINKING;
      m_cap_change[s] = cycle;
    end
    lower_reads(8, 40, 1);
    wait_status(8'hFF, 8'hFF, 20);
    drain();
    for (int s = 0; s < 8; s++) begin
      model_shrink_done(s);
      written += m_flushes[s];
    end
    if (written < 32)
      fail($sformatf("automatic shrink wrote back %0d lines, 4 dirty lines per slice were held in set 8 alone", written));

    lower_reads(8, 40, 31);
    read_status(half, done, failed, busy);
    if (half != 8'hFF)
      fail($sformatf("STATUS half %h after 31 accesses of a 4-window retry", half));
    for (int s = 0; s < 8; s++) begin
      m_cap[s] = CAP_GROWING;
      m_cap_change[s] = cycle;
    end
    lower_reads(8, 40, 1);
    read_status(half, done, failed, busy);
    if (half != 8'h00)
      fail($sformatf("STATUS half %h after four half windows with a retry count of 4", half));

    apb_write(REG_CTRL, CTRL_FULL);
    for (int s = 0; s < 8; s++)
      m_cap[s] = CAP_FULL;
    apb_write(REG_WINDOW, 32'd1024);
    apb_write(REG_SHRINK, 32'd16);
    apb_write(REG_GROW, 32'd64);
    apb_write(REG_HOLD, 32'h1004);
  endtask

  task run_capacity();
    longint flushes;
    apb_write(REG_CTRL, CTRL_FULL);
    tx_limit = 8;
    ready_percent = 80;
    fill_sets(0, 6, 8, 1, 50);
    drain();

    for (int round = 0; round < 2; round++) begin
      fork
        traffic_burst(600, 6);
        begin
          wait_cycles(300 + $urandom_range(300));
          for (int s = 0; s < 8; s++) begin
            m_cap[s] = CAP_SHRINKING;
            m_cap_change[s] = 64'h7FFF_FFFF_FFFF_FFFF;
          end
          apb_write(REG_CTRL, CTRL_HALF);
          for (int s = 0; s < 8; s++)
            m_cap_change[s] = cycle;
        end
      join
      drain();
      wait_status(8'hFF, 8'hFF);
      drain();
      flushes = 0;
      for (int s = 0; s < 8; s++) begin
        model_shrink_done(s);
        flushes += m_flushes[s];
      end
      $display("capacity: half reached, %0d flush writebacks so far", flushes);

      traffic_burst(600, 6);
      drain();

      fork
        traffic_burst(600, 6);
        begin
          wait_cycles(100 + $urandom_range(300));
          for (int s = 0; s < 8; s++) begin
            m_cap[s] = CAP_GROWING;
            m_cap_change[s] = 64'h7FFF_FFFF_FFFF_FFFF;
          end
          apb_write(REG_CTRL, CTRL_FULL);
          for (int s = 0; s < 8; s++)
            m_cap_change[s] = cycle;
        end
      join
      drain();
      wait_status(8'h00, 8'hFF);
      for (int s = 0; s < 8; s++)
        m_cap[s] = CAP_FULL;
      fill_sets(0, 6, 8, 20, 50);
      traffic_burst(600, 6);
      drain();
    end
    ready_percent = 100;
    if (flushes == 0)
      fail("the shrink walks wrote back no dirty line");
    drain();
    auto_capacity();
    check_counters(1'b1);
  endtask

  // injected tag parity errors
  task run_parity();
    apb_write(REG_CTRL, CTRL_FULL);
    tx_limit = 4;
    fill_sets(10, 2, 8, 600, 50);
    drain();

    for (int round = 0; round < 8; round++) begin
      int s;
      int set;
      int way;
      s = round;
      set = 10 + round % 2;
      way = (3 * round + 1) % 8;
      apb_write(REG_PARITY, (way << 8) | (1 << s));
      wait_cycles(40);
      m_inject_way[s] = way;
      single(OP_FILL, make_address(s, set, 700 + round), 0, random_line());
      single(OP_READ, make_address(s, set, 601));
      single(OP_WRITE, make_address(s, set, 602), 0, random_line());
      single(OP_EVICT, make_address(s, set, 603));
      single(OP_READ, make_address(s, set, 700 + round));
      if (round % 2)
        single(OP_INVALIDATE, make_address(s, set, 604));
      else
        single(OP_FILL, make_address(s, set, 710 + round), 0, random_line());
      for (int t = 600; t < 608; t++)
        single(OP_READ, make_address(s, set, t));
      single(OP_READ, make_address(s, set, 700 + round));
      single(OP_FILL, make_address(s, set, 720 + round), 0, random_line());
      single(OP_READ, make_address(s, set, 720 + round));
    end

    // several slices in one injection
    apb_write(REG_PARITY, (5 << 8) | 8'hA5);
    wait_cycles(40);
    for (int s = 0; s < 8; s++)
      if (8'hA5 & (1 << s)) begin
        m_inject_way[s] = 5;
        single(OP_FILL, make_address(s, 12, 800), 0, random_line());
        single(OP_READ, make_address(s, 12, 800));
        single(OP_INVALIDATE, make_address(s, 12, 801));
        single(OP_READ, make_address(s, 12, 800));
      end
    check_counters(1'b1);

    // a bad dirty entry in ways 4 to 7 is dropped by the shrink walk without a writeback
    for (int t = 0; t < 8; t++)
      single(OP_FILL, make_address(2, 13, 850 + t), 0, random_line());
    single(OP_WRITE, make_address(2, 13, 856), 0, random_line());
    apb_write(REG_PARITY, (6 << 8) | (1 << 2));
    wait_cycles(40);
    m_inject_way[2] = 6;
    single(OP_WRITE, make_address(2, 13, 850), 0, random_line());
    for (int s = 0; s < 8; s++) begin
      m_cap[s] = CAP_SHRINKING;
      m_cap_change[s] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    apb_write(REG_CTRL, CTRL_HALF);
    wait_status(8'hFF, 8'hFF);
    drain();
    for (int s = 0; s < 8; s++)
      model_shrink_done(s);
    single(OP_READ, make_address(2, 13, 850));
    single(OP_READ, make_address(2, 13, 856));
    check_counters(1'b1);
  endtask

  // memory BIST from APB
  task run_bist();
    logic [7:0] half;
    logic [7:0] done;
    logic [7:0] failed;
    logic [7:0] busy;
    logic [7:0] mask;
    logic [7:0] expect_fail;
    logic [7:0] tested;
    realtime    start;

    // slices with a stuck-at cell put into a macro model, which must report a fail
    expect_fail = '0;
    tested = '0;
    void'($value$plusargs("bist_fail=%h", expect_fail));
    apb_write(REG_CTRL, CTRL_FULL);
    tx_limit = 16;

    foreach (bist_masks[round]) begin
      mask = bist_masks[round];
      fill_sets(0, 4, 8, 900 + 10 * round, 60);
      drain();
      read_status(half, done, failed, busy);
      for (int s = 0; s < 8; s++)
        if (mask[s])
          m_bist_flush[s] = 1'b1;
      apb_write(REG_BIST, mask);

      // requests sent during BIST wait and then find every line gone
      wait_cycles(200);
      for (int s = 0; s < 8; s++)
        issue(OP_READ, make_address(s, 1, 900 + 10 * round + 2), -1, '0, 0, mask[s]);

      start = $realtime;
      forever begin
        read_status(half, done, failed, busy);
        if ((done & mask) == mask)
          break;
        if ($realtime - start > 300000.0)
          fail($sformatf("BIST done %h after 300 us, started %h", done, mask));
        repeat (20) pclk_wait();
      end
      tested |= mask;
      if (failed != (expect_fail & tested))
        fail($sformatf("BIST reports fail %h, expected %h", failed, expect_fail & tested));
      $display("bist: mask %h done after %0.1f ns, STATUS done %h fail %h", mask, $realtime - start, done, failed);
      drain();
      for (int s = 0; s < 8; s++)
        if (mask[s] && m_bist_flush[s])
          model_wipe(s);
      wait_status(8'h00, 8'hFF);

      for (int s = 0; s < 8; s++)
        for (int t = 0; t < 3; t++)
          issue(OP_READ, make_address(s, t, 900 + 10 * round + t));
      fill_sets(0, 2, 8, 950 + round, 50);
      for (int s = 0; s < 8; s++)
        issue(OP_READ, make_address(s, 1, 950 + round + 3));
      drain();
    end
    check_counters(1'b1);
    bist_reset();
  endtask

  // a core reset during the March test abandons it and clears the BIST status
  task bist_reset();
    logic [7:0] half;
    logic [7:0] done;
    logic [7:0] failed;
    logic [7:0] busy;
    pulse_rst_n();
    wait_ready();
    apb_write(REG_BIST, 32'hFF);

    // the walk over the empty cache takes about 1,030 cycles, so the reset falls into the r1 reads of the third element
    wait_cycles(2000);
    pulse_rst_n();
    wait_ready(100);
    read_status(half, done, failed, busy);
    if (done != 0 || failed != 0)
      fail($sformatf("STATUS bist_done %h bist_fail %h after a core reset during BIST", done, failed));
    wait_status(8'h00, 8'hFF, 20);
    read_status(half, done, failed, busy);
    if (done != 0 || failed != 0)
      fail($sformatf("STATUS bist_done %h bist_fail %h once the slices are idle after the reset", done, failed));
    $display("bist: core reset after 2000 cycles of BIST, STATUS done %h fail %h", done, failed);

    for (int s = 0; s < 8; s++)
      issue(OP_READ, make_address(s, 5, 990));
    drain();
    check_counters(1'b1);
  endtask

  // BIST under a READ and WRITE stream to one set of one slice
  localparam int STREAM_PHASES   = 16;
  localparam int STREAM_REQUESTS = 20;
  localparam int STREAM_SET      = 21;
  localparam int WRITE_PAUSE     = 2;
  localparam int READ_PAUSE      = 6;

  // The walk goes way by way, so dirty lines in set 0 way 0 and set 63 way 7 are its first and
  // last writebacks, and any request served inside the walk is answered between them.
  task bist_stream_lines(input int s, input int base);
    issue(OP_FILL, make_address(s, 0, base), -1, random_line());
    issue(OP_WRITE, make_address(s, 0, base), -1, random_line());
    for (int w = 0; w < 8; w++)
      issue(OP_FILL, make_address(s, 63, base + w), -1, random_line());
    issue(OP_WRITE, make_address(s, 63, base + 7), -1, random_line());
    for (int w = 0; w < 4; w++)
      issue(OP_FILL, make_address(s, STREAM_SET, base + w), -1, random_line());
    issue(OP_WRITE, make_address(s, STREAM_SET, base + 1), -1, random_line());
    issue(OP_WRITE, make_address(s, STREAM_SET, base + 2), -1, random_line());
    drain();
    if (find_way(s, 0, 25'(base)) != 0 || find_way(s, 63, 25'(base + 7)) != 7)
      fail($sformatf("slice %0d: the lines that open and close the walk are not in set 0 way 0 and set 63 way 7", s));
  endtask

  // WRITEs and READs alternate, each offered once the one before has been taken and the port has
  // rested, so that a READ reaches a slice with nothing queued while the WRITE ahead of it is still
  // in the pipeline. A READ let in at the start then waits for the first turn of the walk. Back to
  // back, the slice queue stays full and the start never finds the slice port empty.
  task bist_stream(input int s, input int base);
    for (int i = 0; i < STREAM_REQUESTS; i++) begin
      logic [3:0] opcode;
      opcode = i % 2 == 0 ? OP_WRITE : OP_READ;
      issue(opcode, make_address(s, STREAM_SET, base + (i + i / 4) % 4), -1, random_line());
      while (tx_queue.size() != 0)
        @(request_taken);
      wait_cycles(opcode == OP_WRITE ? WRITE_PAUSE : READ_PAUSE);
    end
  endtask

  // The stream repeats every 15 cycles. It starts one clk cycle later in each of 16 rounds while
  // the APB write keeps its pclk edge, so that the start pulse meets every position of it. Slice 3
  // is started alone, slice 6 with all others.
  task run_bist_stream();
    logic [7:0] half;
    logic [7:0] done;
    logic [7:0] failed;
    logic [7:0] busy;
    logic [7:0] mask;
    logic [7:0] expect_fail;
    realtime    start;

    expect_fail = '0;
    void'($value$plusargs("bist_fail=%h", expect_fail));
    apb_write(REG_CTRL, CTRL_FULL);
    tx_limit = 16;
    walk_sides = 1'b1;

    for (int round = 0; round < 2 * STREAM_PHASES; round++) begin
      int phase;
      int s;
      int base;
      phase = round % STREAM_PHASES;
      s = round < STREAM_PHASES ? 3 : 6;
      mask = round < STREAM_PHASES ? 8'(1 << s) : 8'hFF;
      base = 1100 + 20 * round;
      bist_stream_lines(s, base);
      walk_clear();

      pclk_wait();
      fork
        begin
          wait_cycles(phase);
          bist_stream(s, base);
        end
        begin
          repeat (6) pclk_wait();
          for (int k = 0; k < 8; k++)
            if (mask[k])
              m_bist_flush[k] = 1'b1;
          apb_write(REG_BIST, mask);
        end
      join
      wait_cycles(100);

      start = $realtime;
      forever begin
        read_status(half, done, failed, busy);
        if ((done & mask) == mask)
          break;
        if ($realtime - start > 300000.0)
          fail($sformatf("BIST done %h after 300 us, started %h", done, mask));
        repeat (20) pclk_wait();
      end
      if ((failed & mask) != (expect_fail & mask))
        fail($sformatf("BIST reports fail %h, expected %h", failed & mask, expect_fail & mask));
      drain();
      if (walk_first[s] < 0)
        fail($sformatf("slice %0d sent no flush writeback in its BIST", s));
      if (answered_before[s] == 0 || answered_after[s] == 0)
        fail($sformatf("phase %0d: slice %0d answered %0d stream requests before its walk and %0d after, so the start did not meet the stream",
                       phase, s, answered_before[s], answered_after[s]));
      $display("bist_stream: mask %h phase %0d, slice %0d answered %0d requests before its walk and %0d after, writebacks at cycles %0d to %0d, next answer at %0d",
               mask, phase, s, answered_before[s], answered_after[s], walk_first[s], walk_last[s], walk_answered[s]);
      for (int k = 0; k < 8; k++)
        if (mask[k] && m_bist_flush[k])
          model_wipe(k);
      wait_status(8'h00, 8'hFF);

      // every line of the slice is gone
      issue(OP_READ, make_address(s, 0, base));
      issue(OP_READ, make_address(s, 63, base + 7));
      for (int w = 0; w < 4; w++)
        issue(OP_READ, make_address(s, STREAM_SET, base + w));
      drain();
    end
    walk_sides = 1'b0;
    check_counters(1'b1);
  endtask

  // idle stretch after traffic
  task run_idle();
    tx_limit = 16;
    for (int i = 0; i < 64; i++) begin
      logic [39:0] a;
      a = make_address(i % 8, (i / 8) % 4, 1000 + i / 32);
      issue((i % 4 == 3) ? OP_READ : OP_FILL, a, -1, random_line());
    end
    drain();

    $display("FIGURE idle_start_ns %0d", int'($realtime));
    idle_watch = 1'b1;
    wait_cycles(20000);
    idle_watch = 1'b0;
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    wait_status(8'h00, 8'hFF, 1);

    for (int s = 0; s < 8; s++) begin
      issue(OP_READ, make_address(s, 0, 1000));
      wait_cycles(50);
    end
    drain();
    check_counters(1'b1);
  endtask

  // the half-capacity workload, in forced half capacity
  task run_half_workload();
    apb_write(REG_CTRL, CTRL_HALF);
    for (int s = 0; s < 8; s++) begin
      m_cap[s] = CAP_SHRINKING;
      m_cap_change[s] = cycle;
    end
    wait_status(8'hFF, 8'hFF);
    for (int s = 0; s < 8; s++)
      model_shrink_done(s);
    tx_limit = 16;
    run_vector_file(7, 1'b1);
    check_counters(1'b1);
  endtask

  // resets
  bit traffic_run;
  bit apb_loop_run;
  int apb_loop_done;

  task background_traffic();
    while (traffic_run)
      random_request(4, 10, 0, 0);
  endtask

  // counter reads until stopped; a reset may abandon any of them
  task background_apb();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    while (apb_loop_run) begin
      apb_access(1'b0, REG_COUNTERS + 12'h10 * $urandom_range(7), '0, data, slverr, aborted);
      if (!aborted && (slverr || $isunknown(data)))
        fail($sformatf("counter read gave PSLVERR %0d, data %h", slverr, data));
      if (!aborted)
        apb_loop_done++;
    end
  endtask

  task pulse_presetn();
    set_presetn(1'b0);
    if (trace)
      $display("%0d: presetn asserted", cycle);
    #(4.0 * pclk_period);
    set_presetn(1'b1);
    if (trace)
      $display("%0d: presetn released", cycle);
  endtask

  // both resets, each at its minimum, released in either order
  task pulse_both(input bit apb_first, input logic [39:0] first_addr);
    fork
      begin
        assert_rst_n();
        repeat (7) clk_wait();
        // queue the first-cycle FILL before the release, since background requests refill the port right after it
        issue(OP_FILL, first_addr, -1, random_line(), 0, 1'b0, 1'b1);
        release_rst_n();
      end
      begin
        #($urandom_range(2000) * 0.001 * clk_period);
        set_presetn(1'b0);
        #(4.0 * pclk_period + (apb_first ? 0.0 : 12.0 * clk_period));
        set_presetn(1'b1);
      end
    join
  endtask

  // after presetn the core side runs on reset values until the bench programs it again
  task reprogram();
    apb_write(REG_CTRL, CTRL_FULL);
    apb_expect(REG_CTRL, CTRL_FULL, 32'hF);
    for (int s = 0; s < 8; s++)
      if (m_cap[s] != CAP_FULL) begin
        m_cap[s] = CAP_GROWING;
        m_cap_change[s] = cycle;
      end
    wait_status(8'h00, 8'hFF, 50);
    for (int s = 0; s < 8; s++)
      m_cap[s] = CAP_FULL;
  endtask

  // each reset in mid-traffic with an access in the first cycle after it
  task reset_in_traffic(input int kind);
    tx_limit = 8;
    ready_percent = 70;
    gap_percent = 10;
    traffic_run = 1'b1;
    apb_loop_run = 1'b1;
    apb_loop_done = 0;
    fork
      background_traffic();
      background_apb();
      begin
        wait_cycles(300 + $urandom_range(500));
        case (kind)
          0: begin
            assert_rst_n();
            repeat (7) clk_wait();
            issue(OP_READ, make_address(0, 9, 77), -1, '0, 0, 1'b0, 1'b1);
            issue(OP_FILL, make_address(0, 9, 77), -1, random_line(), 0, 1'b0, 1'b1);
            release_rst_n();
            wait_ready(100);
          end
          1: begin
            #($urandom_range(9999) * 0.001);
            pulse_presetn();
          end
          default: begin
            pulse_both($urandom_range(1), make_address(1, 9, 77));
            wait_ready(100);
          end
        endcase
        wait_cycles(200 + $urandom_range(200));
        traffic_run = 1'b0;
        while (apb_loop_done <= 2)
          pclk_wait();
        apb_loop_run = 1'b0;
      end
    join
    drain();
    ready_percent = 100;
    gap_percent = 0;
    if (kind != 0)
      apb_expect(REG_CTRL, CTRL_RESET, 32'hF);
    reprogram();
    check_counters(1'b1);
  endtask

  // a reset in each cycle of a control write or status read crossing between the clocks
  task reset_in_handshake(input int kind, input real offset, input bit status_read, input logic [31:0] value);
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    realtime     asserted;
    realtime     completed;
    logic [31:0] old_count;

    old_count = m_accesses[3][31:0];
    fork
      begin
        apb_access(!status_read, status_read ? REG_COUNTERS + 12'h30 : REG_CTRL, value, data, slverr, aborted);
        completed = $realtime;
      end
      begin
        pclk_wait();
        #(offset);
        asserted = $realtime;
        case (kind)
          0: begin
            set_rst_n(1'b0);
            model_clear_all();
            repeat (8) clk_wait();
            issue(OP_READ, make_address(0, 20, 90), -1, '0, 0, 1'b0, 1'b1);
            issue(OP_FILL, make_address(0, 20, 90), -1, random_line(), 0, 1'b0, 1'b1);
            #(clk_period * 0.4);
            set_rst_n(1'b1);
          end
          1: pulse_presetn();
          default: begin
            set_rst_n(1'b0);
            model_clear_all();
            fork
              pulse_presetn();
              begin
                repeat (8) clk_wait();
                issue(OP_FILL, make_address(0, 20, 90), -1, random_line(), 0, 1'b0, 1'b1);
                #(clk_period * 0.4);
                set_rst_n(1'b1);
              end
            join
          end
        endcase
        if (kind != 1)
          wait_ready(100);
      end
    join

    if (kind == 0 && aborted)
      fail("a core reset abandoned an APB access");
    // an acknowledge already inside the pclk synchronizer at the reset may still return the old snapshot
    if (status_read && !aborted && completed > asserted + 5.0 * pclk_period && data != 0)
      fail($sformatf("counter read in flight at the core reset returned %0d, not the post-reset value", data));
    if (status_read && !aborted && data != 0 && data != old_count)
      fail($sformatf("counter read around a reset returned %0d, neither %0d nor 0", data, old_count));

    case (kind)
      0: begin
        if (!status_read) begin
          apb_expect(REG_CTRL, value, 32'hF);
          if (value == CTRL_HALF) begin
            for (int s = 0; s < 8; s++) begin
              m_cap[s] = CAP_SHRINKING;
              m_cap_change[s] = cycle;
            end
            wait_status(8'hFF, 8'hFF, 50);
            for (int s = 0; s < 8; s++)
              model_shrink_done(s);
          end else begin
            wait_status(8'h00, 8'hFF, 50);
          end
        end
      end
      1: begin
        apb_expect(REG_CTRL, CTRL_RESET, 32'hF);
        for (int s = 0; s < 8; s++)
          if (m_cap[s] == CAP_FULL && !status_read && value == CTRL_HALF)
            m_cap[s] = CAP_SHRINKING;
        reprogram();
      end
      default: begin
        apb_expect(REG_CTRL, CTRL_RESET, 32'hF);
        wait_status(8'h00, 8'hFF, 50);
      end
    endcase
    issue(OP_READ, make_address(0, 20, 90));
    issue(OP_FILL, make_address(3, 20, 91), -1, random_line());
    drain();
  endtask

  // a reset empties the queues, so tasks that sleep on them are woken to look again
  function void model_clear_all();
    model_clear();
    -> request_taken;
    -> response_done;
    for (int s = 0; s < 8; s++)
      pend[s].delete();
    tx_queue.delete();
    expect_beats.delete();
    seen_beats.delete();
    response_open = 1'b0;
    for (int i = 0; i < 64; i++) begin
      id_owner[i] = -1;
      id_count[i] = 0;
      file_expect[i].delete();
    end
  endfunction

  task run_resets();
    realtime release_time;
    realtime write_done;
    int      openings;
    openings = port_openings;
    apb_write(REG_CTRL, CTRL_FULL);

    // core reset over a sweep of one write and one read handshake
    // a control write or status read takes about 40 ns from its setup cycle to apb_pready
    for (int k = 0; k < 44; k++)
      reset_in_handshake(0, k * clk_period + 0.3, k % 4 == 3, (k % 8 < 4) ? CTRL_HALF : CTRL_FULL);
    $display("resets: core reset swept over 44 cycles of the handshake");
    for (int k = 0; k < 16; k++)
      reset_in_handshake(1, k * 2.7 + 0.2, k % 4 == 3, CTRL_HALF);
    $display("resets: APB reset swept over the handshake");
    for (int k = 0; k < 16; k++)
      reset_in_handshake(2, k * 2.7 + 0.6, k % 4 == 3, CTRL_HALF);
    $display("resets: both resets swept over the handshake");
    reprogram();

    // a long core reset holds an APB write until the refresh after it
    assert_rst_n();
    write_done = 0;
    fork
      begin
        wait_cycles(40);
        apb_write(REG_CTRL, CTRL_NOPRED_FULL);
        write_done = $realtime;
      end
      begin
        wait_cycles(300);
        release_time = $realtime;
        release_rst_n();
      end
    join
    if (write_done < release_time)
      fail($sformatf("an APB write completed at %0.1f ns during a core reset released at %0.1f ns", write_done, release_time));
    wait_ready(100);
    apb_expect(REG_CTRL, CTRL_NOPRED_FULL, 32'hF);
    for (int i = 0; i < 40; i++)
      random_request(2, 10, 0, 0);
    drain();
    check_counters(1'b1);

    for (int round = 0; round < 2; round++)
      for (int kind = 0; kind < 3; kind++)
        reset_in_traffic(kind);

    // 44 and 16 swept core resets, the long one and four in traffic
    if (port_openings - openings != 65)
      fail($sformatf("the port opened %0d times after a core reset, 65 were expected", port_openings - openings));
  endtask

  // Back-to-back APB accesses while rst_n falls at 16 points a quarter pclk period apart, counted
  // from the setup of the second, third or fifth access of a round. A core reset leaves the pclk copies
  // alone, so every read returns what was last written, whether it completes at the first pclk
  // edges after the fall or after the refresh.
  task run_reset_apb();
    logic [11:0] control [5];
    logic [31:0] written [5];
    logic [31:0] saved [5];
    int          lead [3];
    int          early;
    int          waited;
    int          openings;
    bit          stream_run;
    int          done;
    int          fresh;
    realtime     fell;
    realtime     released;
    realtime     point;

    control = '{REG_CTRL, REG_WINDOW, REG_SHRINK, REG_GROW, REG_HOLD};
    lead = '{1, 2, 4};
    early = 0;
    waited = 0;
    openings = port_openings;
    apb_write(REG_CTRL, CTRL_FULL);
    foreach (control[r]) begin
      apb_read(control[r], saved[r]);
      written[r] = saved[r];
    end

    for (int k = 0; k < 48; k++) begin
      stream_run = 1'b1;
      done = 0;
      fresh = 0;
      fell = 0;
      released = 0;
      fork
        // a write to WINDOW, SHRINK, GROW or HOLD, then reads of WINDOW, CTRL and that register
        for (int i = 0; stream_run; i++) begin
          logic [31:0] data;
          bit          slverr;
          bit          aborted;
          bit          write;
          int          r;
          realtime     started;

          write = i % 4 == 0;
          r = (i % 4 == 1) ? 1 : (i % 4 == 2) ? 0 : 1 + (k + i / 4) % 4;
          if (write)
            written[r] = (written[r] + 1 + $urandom_range(32'hFFFE)) & 32'hFFFF;
          started = $realtime;
          apb_access(write, control[r], written[r], data, slverr, aborted);
          if (aborted || slverr)
            fail($sformatf("APB %s of %h around a core reset was %s", write ? "write" : "read", control[r],
                           aborted ? "abandoned" : "answered PSLVERR"));
          if (!write && data !== written[r])
            fail($sformatf("APB read of %h around a core reset returned %h, the register holds %h", control[r], data, written[r]));
          if (fell != 0 && started < fell && $realtime > fell) begin
            if (released == 0)
              early++;
            else
              waited++;
          end
          if (released != 0 && started > released)
            fresh++;
          done++;
        end

        begin
          while (done < lead[k / 16])
            pclk_wait();
          point = $realtime + (k % 16 + 1) * pclk_period / 4.0;

          // A clk edge between the fall and the next pclk edge clears the core side's ready flag in
          // time to hold the access off alone, and the reset synchronizer's own path then goes
          // untested. The fall is therefore placed halfway between the point and the last clk edge
          // before it.
          clk_wait();
          while ($realtime + clk_period < point - 0.01)
            clk_wait();
          #((point - $realtime) / 2.0);
          fell = $realtime;
          set_rst_n(1'b0);
          model_clear_all();
          #(5.0 * pclk_period + (k % 8) * clk_period);
          release_rst_n();
          released = $realtime;
          wait_ready(100);

          // an access started after the release completes only once the refresh is done
          while (fresh == 0)
            pclk_wait();
          stream_run = 1'b0;
        end
      join

      foreach (control[r])
        apb_expect(control[r], written[r]);
    end
    $display("reset_apb: core reset swept over 48 points of the APB stream, %0d accesses completed at the first edges, %0d after the refresh",
             early, waited);

    if (early == 0 || waited == 0)
      fail($sformatf("of the accesses in flight at a core reset %0d completed at the first edges and %0d after the refresh, both must occur",
                     early, waited));
    if (port_openings - openings != 48)
      fail($sformatf("the port opened %0d times after a core reset, 48 were expected", port_openings - openings));
    for (int r = 1; r < 5; r++)
      apb_write(control[r], saved[r]);
  endtask

  // A BIST write that a core reset meets before the core side has taken it is delivered after the
  // reset and runs after the slice's tag walk (interface specification, Handshake in flight). The
  // port still opens at the end of the walks: wait_ready(100) here, and the reset order check of
  // every clk edge, which wants req_ready at E + 69. Requests to another slice are then answered
  // while the BIST runs. rst_n falls 15 to 27 ns after the write's setup cycle, before the core
  // side has acknowledged the word (the write then completes only after the refresh), and is held
  // 8 clk cycles.
  task run_bist_reset();
    logic [7:0] half;
    logic [7:0] done;
    logic [7:0] failed;
    logic [7:0] busy;
    logic [7:0] expect_fail;
    int         slices [4];
    real        leads [4];
    int         openings;

    expect_fail = '0;
    void'($value$plusargs("bist_fail=%h", expect_fail));
    slices = '{6, 1, 4, 3};
    leads = '{15.0, 19.0, 23.0, 27.0};
    openings = port_openings;
    apb_write(REG_CTRL, CTRL_FULL);

    foreach (slices[k]) begin
      int      s;
      int      other;
      realtime setup;
      realtime released;
      realtime write_done;
      realtime start;
      s = slices[k];
      other = (s + 4) % 8;
      setup = 0;
      released = 0;
      write_done = 0;
      fork
        begin
          apb_write(REG_BIST, 32'(1 << s));
          write_done = $realtime;
        end
        begin
          while (!(drive_apb_psel === 1'b1 && drive_apb_penable === 1'b0))
            @(pins_changed);
          setup = $realtime;
          #(leads[k]);
          set_rst_n(1'b0);
          model_clear_all();
          repeat (8) clk_wait();
          #(clk_period * 0.4);
          release_rst_n();
          released = $realtime;
          wait_ready(100);

          // another slice serves a fill and a read while the BIST runs
          issue(OP_FILL, make_address(other, 9, 1400 + k), -1, random_line());
          issue(OP_READ, make_address(other, 9, 1400 + k));
          drain();
        end
      join
      if (write_done < released)
        fail($sformatf("the BIST write met by a core reset %0.1f ns after its setup completed at %0.1f ns, before the release at %0.1f ns",
                       leads[k], write_done, released));
      read_status(half, done, failed, busy);
      if (done[s] !== 1'b0 && busy[s] !== 1'b1)
        fail($sformatf("slice %0d: BIST delivered after a core reset was already over (STATUS done %h busy %h) when slice %0d had answered",
                       s, done, busy, other));

      start = $realtime;
      forever begin
        read_status(half, done, failed, busy);
        if (done[s])
          break;
        if ($realtime - start > 300000.0)
          fail($sformatf("slice %0d: BIST delivered after a core reset not done after 300 us, STATUS done %h", s, done));
        repeat (20) pclk_wait();
      end
      if (done != 8'(1 << s) || failed != (8'(1 << s) & expect_fail))
        fail($sformatf("slice %0d: STATUS done %h fail %h after the BIST delivered after a core reset", s, done, failed));
      $display("bist_reset: slice %0d, rst_n %0.1f ns after the setup cycle, write completed %0.1f ns after the release, BIST done",
               s, leads[k], write_done - released);
      wait_status(8'h00, 8'hFF);
      issue(OP_READ, make_address(s, 9, 1400 + k));
      drain();
    end
    if (port_openings - openings != 4)
      fail($sformatf("the port opened %0d times after a core reset, 4 were expected", port_openings - openings));
    check_counters(1'b1);
  endtask

  // Slice 3 takes three of every four requests while rsp_ready is low, all of them misses whose
  // one-beat answers fit the slice's line buffer, so that it fills its table of expected
  // responses and the next request waits in the skid entry of the port register.

  task run_port_stall();
    apb_write(REG_CTRL, CTRL_FULL);
    tx_limit = 16;
    for (int w = 0; w < 4; w++) begin
      issue(OP_FILL, make_address(3, 12, 300 + w), -1, random_line());
      issue(OP_FILL, make_address(6, 12, 300 + w), -1, random_line());
    end
    drain();

    for (int round = 0; round < 3; round++) begin
      ready_percent = 0;
      fork
        for (int i = 0; i < 48; i++) begin
          int s;
          s = (i % 4 == 3) ? 6 : 3;
          if (s == 6)
            issue(OP_READ, make_address(s, 12, 300 + (i + round) % 4));
          else
            issue(OP_READ, make_address(s, 13 + i % 5, 700 + i + 64 * round));
        end
        begin
          int blocked;
          blocked = 0;
          for (int n = 0; n < 3000 && blocked < 20; n++) begin
            clk_wait();
            blocked = (seen_req_valid === 1'b1 && seen_req_ready === 1'b0) ? blocked + 1 : 0;
          end
          if (blocked < 20 || pend[3].size() < 18)
            fail($sformatf("round %0d: the port was held for %0d cycles with %0d requests of slice 3 unanswered, 20 and 18 were sought",
                           round, blocked, pend[3].size()));
          wait_cycles(10 + round * 7);
          ready_percent = round == 1 ? 40 : 100;
        end
      join
      drain();
    end
    ready_percent = 100;
    $display("port_stall: 3 rounds, a request waited behind a full table of expected responses in each");
    check_counters(1'b1);
  endtask

  // Slice 0 answers a READ hit and three misses and then writes back one dirty line in its
  // shrink walk, 12 beats with rsp_ready low. The output, arbiter and queue registers hold 10 of
  // them, so the last two wait in the response crossing register once the slice is idle and its
  // clock has stopped.

  task run_writeback_hold();
    apb_write(REG_CTRL, CTRL_FULL);
    for (int w = 0; w < 8; w++)
      issue(OP_FILL, make_address(0, 5, 400 + w), -1, random_line());
    drain();
    issue(OP_WRITE, make_address(0, 5, 405), -1, random_line());
    drain();

    for (int round = 0; round < 2; round++) begin
      longint beats_before;
      beats_before = rsp_beats;
      ready_percent = 0;
      issue(OP_READ, make_address(0, 5, 400 + round));
      for (int i = 0; i < 3; i++)
        issue(OP_READ, make_address(0, 20 + i, 900 + round));
      while (tx_queue.size() != 0 || tx_beat != 0)
        clk_wait();
      wait_cycles(30);
      for (int s = 0; s < 8; s++) begin
        m_cap[s] = CAP_SHRINKING;
        m_cap_change[s] = cycle;
      end
      apb_write(REG_CTRL, CTRL_HALF);
      wait_status(8'h01, 8'h01, 20);
      wait_cycles(12);
      if (rsp_beats != beats_before)
        fail($sformatf("round %0d: %0d response beats left while rsp_ready was held low", round, rsp_beats - beats_before));
      ready_percent = 100;
      drain();
      wait_status(8'hFF, 8'hFF, 50);
      for (int s = 0; s < 8; s++)
        model_shrink_done(s);
      if (m_flushes[0] != round + 1)
        fail($sformatf("slice 0 wrote back %0d lines, expected %0d", m_flushes[0], round + 1));

      apb_write(REG_CTRL, CTRL_FULL);
      for (int s = 0; s < 8; s++) begin
        m_cap[s] = CAP_GROWING;
        m_cap_change[s] = cycle;
      end
      wait_status(8'h00, 8'hFF, 50);
      for (int s = 0; s < 8; s++)
        m_cap[s] = CAP_FULL;
      if (round == 0) begin
        for (int w = 4; w < 8; w++)
          issue(OP_FILL, make_address(0, 5, 410 + w), -1, random_line());
        issue(OP_WRITE, make_address(0, 5, 415), -1, random_line());
        drain();
      end
    end
    $display("writeback_hold: slice 0 held a writeback at the top with its clock stopped, every beat checked");
    check_counters(1'b1);
  endtask

  // the test is passed by its index, since a string argument to a task that waits is freed twice by the simulator
  string test_names [$];

  task run_test(input int index);
    case (test_names[index])
      "stream_nopred": run_stream_nopred();
      "write_stream":  run_write_stream();
      "latency":       run_latency();
      "random":        run_random();
      "hazards":       run_hazards();
      "capacity":      run_capacity();
      "parity":        run_parity();
      "bist":          run_bist();
      "bist_stream":   run_bist_stream();
      "resets":        run_resets();
      "reset_apb":     run_reset_apb();
      "bist_reset":    run_bist_reset();
      "port_stall":    run_port_stall();
      "writeback_hold": run_writeback_hold();
      "idle":          run_idle();
      "half_workload": run_half_workload();
      default:         fail($sformatf("unknown test %s", test_names[index]));
    endcase
  endtask

  // main sequence
  task run();
    init_state();
    model_clear();
    next_req_valid = 1'b0;
    next_req_addr = '0;
    next_req_opcode = '0;
    next_req_id = '0;
    next_req_data = '0;
    next_rsp_ready = 1'b0;
    started = 1'b1;
    fork
      watchdog();
    join_none
    #0.01;
    power_on();
    check_reset_values();

    // a run may chain tests, named with commas between them
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          test_names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (test_names[i])
        run_test(i);
    end

    drain();
    wait_cycles(50);
    if (response_open || seen_rsp_valid)
      fail("a response beat arrived after every request was answered");
    $display("responses %0d beats, requests %0d beats, %0d cycles", rsp_beats, req_beats, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  task watchdog();
    #3ms;
    fail("watchdog: the run took longer than 3 ms of simulated time");
  endtask

endclass

endpackage

module sumatra_l2_tb;

  import sumatra_l2_tb_pkg::*;

  // ports
  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic          req_valid;
  logic          req_ready;
  logic [39:0]   req_addr;
  logic [3:0]    req_opcode;
  logic [5:0]    req_id;
  logic [127:0]  req_data;
  logic          rsp_valid;
  logic          rsp_ready;
  logic [127:0]  rsp_data;
  logic [5:0]    rsp_id;
  logic [1:0]    rsp_status;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en;
  logic          scan_mode;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;

  sumatra_l2 dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_addr    (req_addr),
    .req_opcode  (req_opcode),
    .req_id      (req_id),
    .req_data    (req_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .rsp_id      (rsp_id),
    .rsp_status  (rsp_status),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string            test_name;
  int unsigned      seed;
  real              clk_period;
  real              pclk_period;
  real              pclk_phase;
  sumatra_l2_bench  bench;

  // run options
  initial begin
    test_name = "random";
    seed = 1;
    clk_period = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
  end

  // clocks
  // pclk runs 0.37% slow against its nominal 10 ns so that its edges sweep every phase of clk
  initial begin
    clk = 1'b0;
    #0.001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    pclk_period = 10.037;
    pclk_phase = 3.3 + 0.1 * (seed % 13);
    #(pclk_phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // inputs idle until the bench takes them
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_opcode = '0;
    req_id = '0;
    req_data = '0;
    rsp_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    #0.002;
    bench = new(test_name, seed, clk_period, 10.037);
    bench.run();
  end

  initial begin
    #0.003;
    forever begin
      @(bench.pins_changed);
      rst_n = bench.drive_rst_n;
      presetn = bench.drive_presetn;
      apb_psel = bench.drive_apb_psel;
      apb_penable = bench.drive_apb_penable;
      apb_pwrite = bench.drive_apb_pwrite;
      apb_paddr = bench.drive_apb_paddr;
      apb_pwdata = bench.drive_apb_pwdata;
    end
  end

  always @(posedge pclk)
    if (bench != null && bench.started) begin
      bench.seen_apb_prdata = apb_prdata;
      bench.seen_apb_pready = apb_pready;
      bench.seen_apb_pslverr = apb_pslverr;
      bench.pclk_edge();
      if (bench.pclk_waiters != 0)
        -> bench.pclk_tick;
    end

  always @(posedge clk)
    if (bench != null && bench.started) begin
      bench.seen_req_valid = req_valid;
      bench.seen_req_addr = req_addr;
      bench.seen_req_opcode = req_opcode;
      bench.seen_req_id = req_id;
      bench.seen_req_data = req_data;
      bench.seen_rsp_ready = rsp_ready;
      bench.seen_req_ready = req_ready;
      bench.seen_rsp_valid = rsp_valid;
      bench.seen_rsp_data = rsp_data;
      bench.seen_rsp_id = rsp_id;
      bench.seen_rsp_status = rsp_status;
      bench.clock_edge();
      if (bench.clk_waiters != 0)
        -> bench.clk_tick;
    end

  // the handshakes fall with rst_n, before the next clk edge
  always @(negedge rst_n)
    if (bench != null && bench.started) begin
      #0.001;
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0)
        bench.fail($sformatf("req_ready %b and rsp_valid %b 1 ps after rst_n fell", req_ready, rsp_valid));
    end

  // the request port and rsp_ready change at the falling edge, so that no sampling edge races with them
  always @(negedge clk)
    if (bench != null && bench.started) begin
      if (req_valid !== bench.next_req_valid)
        req_valid = bench.next_req_valid;
      if (bench.next_req_valid && (req_addr !== bench.next_req_addr || req_opcode !== bench.next_req_opcode ||
                                   req_id !== bench.next_req_id || req_data !== bench.next_req_data)) begin
        req_addr = bench.next_req_addr;
        req_opcode = bench.next_req_opcode;
        req_id = bench.next_req_id;
        req_data = bench.next_req_data;
      end
      if (rsp_ready !== bench.next_rsp_ready)
        rsp_ready = bench.next_rsp_ready;
    end

endmodule
