`timescale 1ns/1ps

module l2_slice_tb #(
  parameter int ADD_AFTER = 3,
  parameter int DROP_AFTER = 1
);

  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int BEATS = 4;

  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_FILL = 4'd2;
  localparam logic [3:0] OP_EVICT = 4'd3;
  localparam logic [3:0] OP_INVALIDATE = 4'd4;

  localparam logic [1:0] ST_OKAY = 2'd0;
  localparam logic [1:0] ST_MISS = 2'd1;
  localparam logic [1:0] ST_DIRTY = 2'd2;
  localparam logic [1:0] ST_ERROR = 2'd3;

  localparam logic [5:0] FLUSH_ID = 6'd63;

  typedef struct {
    logic [3:0] opcode;
    logic [39:0] address;
    logic [5:0] id;
    logic [127:0] data [BEATS];
    longint not_before;
    int idle_before;
    longint accept_cycle;
    bit from_file;
    bit measure;
    bit predicted;
    bit pred_on;
  } request_t;

  typedef struct packed {
    logic [5:0] id;
    logic [1:0] status;
    logic [127:0] data;
  } beat_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [39:0] req_addr = '0;
  logic [3:0] req_opcode = '0;
  logic [5:0] req_id = '0;
  logic [127:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [127:0] rsp_data;
  logic [5:0] rsp_id;
  logic [1:0] rsp_status;
  logic ctl_pred_enable = 1'b1;
  logic [1:0] ctl_capacity_mode = 2'd1;
  logic [15:0] ctl_window = 16'd1024;
  logic [15:0] ctl_shrink_hits = 16'd16;
  logic [15:0] ctl_grow_margin = 16'd64;
  logic [7:0] ctl_hold_windows = 8'd4;
  logic [7:0] ctl_retry_windows = 8'd16;
  logic ctl_bist_start = 1'b0;
  logic ctl_parity_inject = 1'b0;
  logic [2:0] ctl_parity_way = '0;
  logic [31:0] sts_access_count;
  logic [31:0] sts_hit_count;
  logic [31:0] sts_miss_count;
  logic [15:0] sts_parity_errors;
  logic sts_half;
  logic sts_busy;
  logic sts_bist_done;
  logic sts_bist_fail;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  l2_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_addr          (req_addr),
    .req_opcode        (req_opcode),
    .req_id            (req_id),
    .req_data          (req_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_data          (rsp_data),
    .rsp_id            (rsp_id),
    .rsp_status        (rsp_status),
    .ctl_pred_enable   (ctl_pred_enable),
    .ctl_capacity_mode (ctl_capacity_mode),
    .ctl_window        (ctl_window),
    .ctl_shrink_hits   (ctl_shrink_hits),
    .ctl_grow_margin   (ctl_grow_margin),
    .ctl_hold_windows  (ctl_hold_windows),
    .ctl_retry_windows (ctl_retry_windows),
    .ctl_bist_start    (ctl_bist_start),
    .ctl_parity_inject (ctl_parity_inject),
    .ctl_parity_way    (ctl_parity_way),
    .sts_access_count  (sts_access_count),
    .sts_hit_count     (sts_hit_count),
    .sts_miss_count    (sts_miss_count),
    .sts_parity_errors (sts_parity_errors),
    .sts_half          (sts_half),
    .sts_busy          (sts_busy),
    .sts_bist_done     (sts_bist_done),
    .sts_bist_fail     (sts_bist_fail),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // clock
  real period_ns = 1.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run settings
  string test_name;
  int unsigned seed = 1;
  string cases_dir = "tests/cases";
  logic [2:0] this_slice = 3'd5;
  string case_files [] = '{"slice_basic.txt", "slice_hazards.txt", "slice_random.txt"};

  // protocol model counterexamples, also run with idle cycles between requests
  string murphi_files [] = '{"murphi_fill_over_dirty.txt", "murphi_fill_victim_buffer.txt",
                             "murphi_same_set_hold.txt", "murphi_tag_port.txt", "murphi_victim_refill.txt"};
  longint cycle = 0;
  longint watchdog_cycles = 400000;

  // Loop bounds in the test tasks go through times(), because the simulator
  // would otherwise unroll every constant loop around the inlined tasks.
  int loop_zero;

  function automatic int times(input int count);
    return count + loop_zero;
  endfunction

  // bench model of the slice state
  logic [31:0] tag_row [SETS][WAYS];
  logic [127:0] line_mem [SETS][WAYS][BEATS];
  logic [6:0] plru [SETS];
  int pred_mru [SETS];
  int pred_previous [SETS];
  logic [7:0] pred_awake [SETS];
  int pred_changes [SETS];
  int pred_uses [SETS];
  bit model_half = 1'b0;
  bit inject_pending = 1'b0;
  logic [2:0] inject_way = '0;
  longint model_access = 0;
  longint model_hits = 0;
  longint model_misses = 0;
  longint model_parity = 0;

  // windows in which the order against unsolicited work is free
  bit capacity_window = 1'b0;
  bit bist_window = 1'b0;
  int writebacks = 0;

  // request side
  request_t send_queue [$];
  request_t accepted [$];
  request_t current;
  bit current_active = 1'b0;
  int current_beat = 0;
  int beat_gap_percent = 0;
  int rsp_stall_percent = 0;
  int rsp_hold_cycles = 0;
  bit junk_when_idle = 1'b0;
  longint last_progress = 0;
  longint last_accept = 0;
  longint reset_release_cycle = -1;
  longint first_ready_cycle = -1;
  int reset_edges = 0;
  bit bist_check_ready = 1'b0;
  longint bist_cycles = 0;
  bit walk_fairness = 1'b0;
  bit half_at_accept = 1'b0;
  bit misses_in_walk = 1'b0;
  int port_wait = 0;

  // response side
  beat_t expected [$];
  bit in_response = 1'b0;
  bit response_visible = 1'b0;
  longint visible_cycle = 0;
  bit prev_rsp_valid = 1'b0;
  bit prev_rsp_ready = 1'b0;
  beat_t prev_rsp_beat;
  beat_t file_expected [$];
  int responses_done = 0;

  // latency figures
  int max_predicted = -1;
  int max_unpredicted = -1;
  int min_unpredicted = 1000;
  int predicted_samples = 0;
  int unpredicted_samples = 0;

  // stream figures
  bit stream_measure = 1'b0;
  longint stream_first = -1;
  longint stream_last = -1;
  longint stream_beats = 0;
  longint request_first = -1;
  longint request_last = -1;
  longint request_beats = 0;

  // failures
  bit failed = 1'b0;
  bit trace = 1'b0;
  string deferred = "";

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL: test=%s cycle=%0d %s", test_name, cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  // A fault that leaves the bench model in step is reported at the end, so
  // that the rest of the run still checks everything else.
  function automatic void defer_fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    if (deferred == "")
      deferred = message;
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      ST_OKAY: return "OKAY";
      ST_MISS: return "MISS";
      ST_DIRTY: return "DIRTY";
      default: return "ERROR";
    endcase
  endfunction

  function automatic string beat_text(input beat_t beat);
    return $sformatf("id %0d %s %032h", beat.id, status_name(beat.status), beat.data);
  endfunction

  function automatic string request_text(input request_t request);
    return $sformatf("opcode %0d addr %010h id %0d", request.opcode, request.address, request.id);
  endfunction

  // tag entries
  function automatic logic [31:0] make_entry(input logic [24:0] tag, input bit valid, input bit dirty);
    logic [26:0] body;
    body = {dirty, valid, tag};
    return {4'b0000, ^body, body};
  endfunction

  function automatic bit entry_ok(input logic [31:0] entry);
    return entry[27] == ^entry[26:0];
  endfunction

  // one row write, which also takes a pending parity injection
  function automatic void write_row(input int set_index, input logic [7:0] mask, input logic [31:0] entries [WAYS]);
    for (int way = 0; way < WAYS; way++)
      if (mask[way])
        tag_row[set_index][way] = entries[way];
    if (inject_pending) begin
      tag_row[set_index][inject_way][27] = ~tag_row[set_index][inject_way][27];
      inject_pending = 1'b0;
    end
  endfunction

  function automatic void write_entry(input int set_index, input int way, input logic [31:0] entry);
    logic [31:0] entries [WAYS];
    logic [7:0] mask;
    mask = 8'(1 << way);
    entries[way] = entry;
    write_row(set_index, mask, entries);
  endfunction

  // tree pseudo-LRU, node bit names the less recently used half
  function automatic logic [6:0] plru_touch(input logic [6:0] bits, input int way);
    int node;
    int upper;
    node = 0;
    for (int level = 0; level < 3; level++) begin
      upper = (way >> (2 - level)) & 1;
      bits[node] = (upper == 0);
      node = 2 * node + 1 + upper;
    end
    return bits;
  endfunction

  function automatic int plru_victim(input logic [6:0] bits, input bit half);
    int node;
    int way;
    int upper;
    node = 0;
    way = 0;
    for (int level = 0; level < 3; level++) begin
      upper = bits[node];
      if (level == 0 && half)
        upper = 0;
      way = (way << 1) | upper;
      node = 2 * node + 1 + upper;
    end
    return way;
  endfunction

  // way predictor: pred_changes counts the changes of MRU way in a row between the
  // same two ways, pred_uses the uses of the MRU way while a second way is awake
  function automatic void pred_touch(input int set_index, input int way);
    int mru;
    mru = pred_mru[set_index];
    if (way != mru) begin
      if (way == pred_previous[set_index])
        pred_changes[set_index] = pred_changes[set_index] < ADD_AFTER ? pred_changes[set_index] + 1 : ADD_AFTER;
      else
        pred_changes[set_index] = 1;
      pred_awake[set_index] = 8'(1 << way);
      if (pred_changes[set_index] >= ADD_AFTER)
        pred_awake[set_index][mru] = 1'b1;
      pred_previous[set_index] = mru;
      pred_mru[set_index] = way;
      pred_uses[set_index] = 0;
    end else if (DROP_AFTER == 1 || pred_awake[set_index] != 8'(1 << mru)) begin
      pred_uses[set_index]++;
      if (pred_uses[set_index] >= DROP_AFTER) begin
        pred_awake[set_index] = 8'(1 << mru);
        pred_changes[set_index] = 0;
        pred_uses[set_index] = 0;
      end
    end
  endfunction

  // predicted ways at issue: the awake mask less the disabled ways, or every enabled way
  function automatic logic [7:0] predicted_ways(input int set_index, input bit pred_on, input bit half);
    logic [7:0] enabled;
    enabled = half ? 8'h0F : 8'hFF;
    return pred_on ? pred_awake[set_index] & enabled : enabled;
  endfunction

  function automatic int lookup(input int set_index, input logic [24:0] tag, input int ignore_way);
    for (int way = 0; way < WAYS; way++) begin
      if (way == ignore_way)
        continue;
      if (tag_row[set_index][way][25] && tag_row[set_index][way][24:0] == tag)
        return way;
    end
    return -1;
  endfunction

  function automatic int choose_victim(input int set_index, input bit half, input int ignore_way);
    int limit;
    limit = half ? 4 : WAYS;
    for (int way = 0; way < limit; way++)
      if (!tag_row[set_index][way][25] || way == ignore_way)
        return way;
    return plru_victim(plru[set_index], half);
  endfunction

  function automatic logic [127:0] fill_header(input logic [39:0] victim, input bit valid, input bit dirty, input int way);
    logic [127:0] header;
    header = '0;
    header[39:6] = victim[39:6];
    header[40] = valid;
    header[41] = dirty;
    header[44:42] = 3'(way);
    return header;
  endfunction

  // Steps the bench model by one request. The ignore_way names a clean entry
  // that a flush walk may already have invalidated, and half chooses the fill
  // policy while a capacity change is under way.
  function automatic int model_step(input request_t request, input bit commit, input int ignore_way,
                                    input bit half, output beat_t beats [5]);
    logic [24:0] tag;
    int set_index;
    int way;
    int count;
    logic [7:0] bad;
    logic [31:0] entries [WAYS];
    logic [31:0] victim;
    logic [39:0] victim_address;

    tag = request.address[39:15];
    set_index = int'(request.address[14:9]);
    count = 0;
    for (int index = 0; index < 5; index++)
      beats[index] = '0;

    if (commit)
      model_access++;

    if (request.opcode > OP_INVALIDATE) begin
      beats[0] = {request.id, ST_ERROR, 128'd0};
      return 1;
    end

    bad = '0;
    for (int index = 0; index < WAYS; index++)
      if (!entry_ok(tag_row[set_index][index]))
        bad[index] = 1'b1;
    if (bad != 0) begin
      if (commit) begin
        model_parity++;
        if (request.opcode == OP_INVALIDATE || request.opcode == OP_FILL) begin
          for (int index = 0; index < WAYS; index++)
            entries[index] = make_entry('0, 1'b0, 1'b0);
          write_row(set_index, bad, entries);
        end
      end
      beats[0] = {request.id, ST_ERROR, 128'd0};
      return 1;
    end

    if (commit && ignore_way >= 0)
      write_entry(set_index, ignore_way, make_entry('0, 1'b0, 1'b0));
    way = lookup(set_index, tag, ignore_way);
    if (commit) begin
      if (way < 0)
        model_misses++;
      else
        model_hits++;
    end

    case (request.opcode)
      OP_READ: begin
        if (way < 0) begin
          beats[0] = {request.id, ST_MISS, 128'd0};
          return 1;
        end
        for (int index = 0; index < BEATS; index++)
          beats[index] = {request.id, ST_OKAY, line_mem[set_index][way][index]};
        if (commit) begin
          plru[set_index] = plru_touch(plru[set_index], way);
          pred_touch(set_index, way);
        end
        return BEATS;
      end

      OP_WRITE: begin
        if (way < 0) begin
          beats[0] = {request.id, ST_MISS, 128'd0};
          return 1;
        end
        beats[0] = {request.id, ST_OKAY, 128'd0};
        if (commit) begin
          for (int index = 0; index < BEATS; index++)
            line_mem[set_index][way][index] = request.data[index];
          write_entry(set_index, way, make_entry(tag, 1'b1, 1'b1));
          plru[set_index] = plru_touch(plru[set_index], way);
          pred_touch(set_index, way);
        end
        return 1;
      end

      OP_FILL: begin
        if (way >= 0) begin
          beats[0] = {request.id, ST_OKAY, fill_header('0, 1'b0, 1'b0, way)};
          count = 1;
        end else begin
          way = choose_victim(set_index, half, ignore_way);
          victim = (way == ignore_way) ? make_entry('0, 1'b0, 1'b0) : tag_row[set_index][way];
          victim_address = {victim[24:0], 6'(set_index), this_slice, 6'd0};
          if (victim[25]) begin
            beats[0] = {request.id, ST_OKAY, fill_header(victim_address, 1'b1, victim[26], way)};
          end else begin
            beats[0] = {request.id, ST_OKAY, fill_header('0, 1'b0, 1'b0, way)};
          end
          count = 1;
          if (victim[25] && victim[26]) begin
            for (int index = 0; index < BEATS; index++)
              beats[1 + index] = {request.id, ST_DIRTY, line_mem[set_index][way][index]};
            count = 5;
          end
        end
        if (commit) begin
          for (int index = 0; index < BEATS; index++)
            line_mem[set_index][way][index] = request.data[index];
          write_entry(set_index, way, make_entry(tag, 1'b1, 1'b0));
          plru[set_index] = plru_touch(plru[set_index], way);
          pred_touch(set_index, way);
        end
        return count;
      end

      default: begin
        if (way < 0) begin
          beats[0] = {request.id, ST_MISS, 128'd0};
          return 1;
        end
        victim = tag_row[set_index][way];
        if (request.opcode == OP_EVICT && victim[26]) begin
          for (int index = 0; index < BEATS; index++)
            beats[index] = {request.id, ST_DIRTY, line_mem[set_index][way][index]};
          count = BEATS;
        end else begin
          beats[0] = {request.id, ST_OKAY, 128'd0};
          count = 1;
        end
        if (commit)
          write_entry(set_index, way, make_entry('0, 1'b0, 1'b0));
        return count;
      end
    endcase
  endfunction

  function automatic void model_reset();
    for (int set_index = 0; set_index < times(SETS); set_index++) begin
      for (int way = 0; way < times(WAYS); way++)
        tag_row[set_index][way] = make_entry('0, 1'b0, 1'b0);
      plru[set_index] = '0;
      pred_mru[set_index] = 0;
      pred_previous[set_index] = 0;
      pred_awake[set_index] = 8'h01;
      pred_changes[set_index] = 0;
      pred_uses[set_index] = 0;
    end
    model_half = 1'b0;
    inject_pending = 1'b0;
    model_access = 0;
    model_hits = 0;
    model_misses = 0;
    model_parity = 0;
  endfunction

  function automatic int dirty_lines(input int first_way, input int last_way);
    int count;
    count = 0;
    for (int set_index = 0; set_index < times(SETS); set_index++)
      for (int way = first_way; way < times(last_way + 1); way++)
        if (tag_row[set_index][way][25] && tag_row[set_index][way][26] && entry_ok(tag_row[set_index][way]))
          count++;
    return count;
  endfunction

  // end of a flush walk: clean lines go silently, bad target entries count once each
  function automatic void invalidate_ways(input int first_way, input int last_way);
    for (int set_index = 0; set_index < times(SETS); set_index++)
      for (int way = first_way; way < times(last_way + 1); way++) begin
        if (!entry_ok(tag_row[set_index][way]))
          model_parity++;
        tag_row[set_index][way] = make_entry('0, 1'b0, 1'b0);
      end
  endfunction

  // first beat of a response: pick the expectation and step the model
  task automatic start_response(input beat_t beat);
    beat_t beats [5];
    beat_t alternative [5];
    request_t request;
    int count;
    int set_index;
    int way;
    int hit_way;
    logic [7:0] predicted;
    int chosen_ignore;
    bit chosen_half;
    bit matched;
    logic [24:0] tag;

    if (beat.id == FLUSH_ID && (accepted.size() == 0 || accepted[0].id != FLUSH_ID)) begin
      if (!capacity_window && !bist_window)
        fail($sformatf("unsolicited response outside a flush: %s", beat_text(beat)));
      if (beat.status != ST_OKAY)
        fail($sformatf("flush writeback header not OKAY: %s", beat_text(beat)));
      set_index = int'(beat.data[14:9]);
      way = int'(beat.data[44:42]);
      tag = beat.data[39:15];
      if (beat.data[127:45] != 0 || beat.data[5:0] != 0 || beat.data[41:40] != 2'b11 || beat.data[8:6] != this_slice)
        fail($sformatf("flush writeback header malformed: %s", beat_text(beat)));
      if (capacity_window && !bist_window && way < 4)
        fail($sformatf("capacity flush wrote back way %0d: %s", way, beat_text(beat)));
      if (!tag_row[set_index][way][25] || !tag_row[set_index][way][26] || tag_row[set_index][way][24:0] != tag)
        fail($sformatf("flush writeback of a line that is not dirty there (entry %08h): %s",
                       tag_row[set_index][way], beat_text(beat)));
      expected.push_back(beat);
      for (int index = 0; index < BEATS; index++)
        expected.push_back({FLUSH_ID, ST_DIRTY, line_mem[set_index][way][index]});
      write_entry(set_index, way, make_entry('0, 1'b0, 1'b0));
      writebacks++;
      return;
    end

    if (accepted.size() == 0)
      fail($sformatf("response with no request outstanding: %s", beat_text(beat)));
    request = accepted.pop_front();

    chosen_ignore = -1;
    chosen_half = model_half;
    count = model_step(request, 1'b0, -1, model_half, beats);
    matched = (beats[0] == beat);

    // a clean line in ways 4..7 may already be gone, and fills may avoid those ways
    if (!matched && capacity_window) begin
      set_index = int'(request.address[14:9]);
      hit_way = lookup(set_index, request.address[39:15], -1);
      for (int option = 0; option < 4 && !matched; option++) begin
        chosen_ignore = option[0] ? hit_way : -1;
        chosen_half = option[1];
        if (option[0] && (hit_way < 4 || tag_row[set_index][hit_way][26]))
          continue;
        count = model_step(request, 1'b0, chosen_ignore, chosen_half, alternative);
        if (alternative[0] == beat) begin
          beats = alternative;
          matched = 1'b1;
        end
      end
      if (!matched) begin
        chosen_ignore = -1;
        chosen_half = model_half;
        count = model_step(request, 1'b0, -1, model_half, beats);
      end
    end

    if (!matched)
      fail($sformatf("%s: expected %s, got %s", request_text(request), beat_text(beats[0]), beat_text(beat)));

    // A READ issues into an empty pipeline, so the model's predictor, stepped by every
    // earlier request, holds the awake mask that the READ read at issue.
    if (request.measure) begin
      set_index = int'(request.address[14:9]);
      hit_way = lookup(set_index, request.address[39:15], chosen_ignore);
      if (request.opcode != OP_READ || hit_way < 0)
        fail($sformatf("%s: a latency sample that is not a READ hit", request_text(request)));
      predicted = predicted_ways(set_index, request.pred_on, chosen_half);
      request.predicted = predicted[hit_way];
    end

    count = model_step(request, 1'b1, chosen_ignore, chosen_half, beats);
    for (int index = 0; index < count; index++)
      expected.push_back(beats[index]);

    if (request.from_file) begin
      for (int index = 0; index < count; index++) begin
        if (file_expected.size() == 0)
          fail($sformatf("%s: vector file gives fewer beats than the bench model", request_text(request)));
        if (file_expected[0] != beats[index])
          fail($sformatf("%s: vector file expects %s, bench model %s", request_text(request),
                         beat_text(file_expected[0]), beat_text(beats[index])));
        void'(file_expected.pop_front());
      end
    end

    if (request.measure) begin
      if (request.predicted) begin
        predicted_samples++;
        if (int'(visible_cycle - 1 - request.accept_cycle) > max_predicted)
          max_predicted = int'(visible_cycle - 1 - request.accept_cycle);
      end else begin
        unpredicted_samples++;
        if (int'(visible_cycle - 1 - request.accept_cycle) > max_unpredicted)
          max_unpredicted = int'(visible_cycle - 1 - request.accept_cycle);
        if (int'(visible_cycle - 1 - request.accept_cycle) < min_unpredicted)
          min_unpredicted = int'(visible_cycle - 1 - request.accept_cycle);
      end
    end
  endtask

  // per-cycle driver and monitor
  always @(posedge clk) begin
    bit holding;
    beat_t beat;

    cycle++;

    if (cycle > watchdog_cycles)
      fail("watchdog: run exceeded its cycle budget");
    // a BIST holds requests off for its whole run
    if ((accepted.size() != 0 || in_response || current_active || send_queue.size() != 0) && rst_n &&
        cycle - last_progress > (bist_window ? 20000 : 5000))
      fail($sformatf("no progress for %0d cycles with %0d requests outstanding", cycle - last_progress, accepted.size()));

    // The slice registers rst_n once more and then clears its port registers,
    // so the ports are judged from the third edge of a reset on.
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3 && req_ready)
        fail("req_ready high during reset");
      if (reset_edges >= 3 && rsp_valid)
        fail("rsp_valid high during reset");
    end else begin
      if (reset_edges != 0)
        reset_release_cycle = cycle;
      reset_edges = 0;
      if (reset_release_cycle >= 0 && first_ready_cycle < 0 && req_ready)
        first_ready_cycle = cycle;
      if (reset_release_cycle >= 0 && cycle - reset_release_cycle < 64 && req_ready)
        fail($sformatf("req_ready high %0d cycles after reset, before the 64-row tag walk could finish",
                       cycle - reset_release_cycle));
      // the rest of a WRITE or FILL already under way must still be taken
      if (bist_check_ready && req_ready && !(current_active && current_beat != 0))
        fail("req_ready high while BIST runs");

      // A walk takes turns with the requests, so a waiting request gets in
      // between flush operations. The limit allows for the writebacks ahead of it.
      if (walk_fairness && req_valid && !req_ready)
        port_wait++;
      else
        port_wait = 0;
      if (port_wait == 65)
        defer_fail("a request waited over 64 cycles at the port during a flush walk");

      // sts_busy is registered, so each rule allows it one cycle to rise
      if (!sts_busy) begin
        if (rsp_valid && prev_rsp_valid)
          fail("sts_busy low with a response beat waiting");
        if (accepted.size() != 0 && cycle - accepted[0].accept_cycle >= 2)
          fail("sts_busy low with an accepted request unanswered");
        if (bist_check_ready)
          fail("sts_busy low while BIST runs");
        if (reset_release_cycle >= 0 && cycle - reset_release_cycle >= 2 && cycle - reset_release_cycle < 64)
          fail("sts_busy low during the tag walk after reset");
      end
    end

    // request port
    if (req_valid && req_ready && rst_n) begin
      if (!current_active)
        fail("bench accepted a beat with no request active");
      if (stream_measure) begin
        if (request_first < 0)
          request_first = cycle;
        request_last = cycle;
        request_beats++;
      end
      current_beat++;
      last_progress = cycle;
      if (current.opcode != OP_WRITE && current.opcode != OP_FILL || current_beat == BEATS) begin
        current.accept_cycle = cycle;
        current.pred_on = ctl_pred_enable;
        last_accept = cycle;
        accepted.push_back(current);
        half_at_accept = sts_half;
        if (trace)
          $display("%0d accept %s", cycle, request_text(current));
        current_active = 1'b0;
      end
    end

    holding = req_valid && !req_ready;
    if (!rst_n) begin
      current_active = 1'b0;
      req_valid <= 1'b0;
    end else if (!holding) begin
      if (!current_active && send_queue.size() != 0 && send_queue[0].not_before <= cycle &&
          cycle - last_accept >= send_queue[0].idle_before) begin
        current = send_queue.pop_front();
        current_active = 1'b1;
        current_beat = 0;
      end
      if (current_active && !(current_beat != 0 && beat_gap_percent != 0 && $urandom_range(99) < beat_gap_percent)) begin
        req_valid <= 1'b1;
        req_addr <= current.address;
        req_opcode <= current.opcode;
        req_id <= current.id;
        req_data <= (current.opcode == OP_WRITE || current.opcode == OP_FILL) ? current.data[current_beat] : 128'd0;
      end else begin
        req_valid <= 1'b0;
        if (junk_when_idle) begin
          req_addr <= {$urandom, $urandom};
          req_opcode <= 4'($urandom);
          req_id <= 6'($urandom);
          req_data <= {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end

    // response port
    beat = {rsp_id, rsp_status, rsp_data};
    if (!rst_n) begin
      in_response = 1'b0;
      response_visible = 1'b0;
      expected.delete();
      accepted.delete();
    end else begin
      if (prev_rsp_valid && !prev_rsp_ready) begin
        if (!rsp_valid)
          fail("rsp_valid dropped before its beat was taken");
        if (beat != prev_rsp_beat)
          fail($sformatf("response beat changed while stalled: %s became %s", beat_text(prev_rsp_beat), beat_text(beat)));
      end
      if (in_response && !rsp_valid)
        fail("gap between the beats of one response");
      if (rsp_valid && !response_visible && !in_response) begin
        response_visible = 1'b1;
        visible_cycle = cycle;
      end

      if (stream_measure && rsp_valid) begin
        if (stream_first < 0)
          stream_first = cycle;
        stream_last = cycle;
      end

      if (rsp_valid && rsp_ready) begin
        last_progress = cycle;
        if (trace)
          $display("%0d response %s", cycle, beat_text(beat));
        if ($isunknown(beat))
          fail($sformatf("unknown bits in a response beat: %s", beat_text(beat)));
        if (!in_response) begin
          start_response(beat);
          in_response = 1'b1;
        end
        if (expected.size() == 0)
          fail($sformatf("extra response beat: %s", beat_text(beat)));
        if (expected[0] != beat)
          fail($sformatf("expected %s, got %s", beat_text(expected[0]), beat_text(beat)));
        void'(expected.pop_front());
        if (stream_measure)
          stream_beats++;
        if (expected.size() == 0) begin
          in_response = 1'b0;
          response_visible = 1'b0;
          responses_done++;
        end
      end
    end
    prev_rsp_valid = rsp_valid && rst_n;
    prev_rsp_ready = rsp_ready;
    prev_rsp_beat = beat;

    if (rsp_hold_cycles > 0) begin
      rsp_hold_cycles--;
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= (rsp_stall_percent == 0) || ($urandom_range(99) >= rsp_stall_percent);
    end
  end

  // test steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(input logic [3:0] opcode, input logic [39:0] address, input logic [5:0] id,
                      input logic [127:0] data [BEATS] = '{default: 128'd0}, input longint not_before = 0,
                      input bit measure = 1'b0);
    request_t request;
    request.opcode = opcode;
    request.address = address;
    request.id = id;
    request.data = data;
    request.not_before = not_before;
    request.idle_before = 0;
    request.accept_cycle = 0;
    request.from_file = 1'b0;
    request.measure = measure;
    request.predicted = 1'b0;
    request.pred_on = 1'b0;
    send_queue.push_back(request);
  endtask

  function automatic void random_line(output logic [127:0] data [BEATS]);
    for (int index = 0; index < BEATS; index++)
      data[index] = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic send_fill(input logic [39:0] address, input logic [5:0] id);
    logic [127:0] data [BEATS];
    random_line(data);
    send(OP_FILL, address, id, data);
  endtask

  task automatic send_write(input logic [39:0] address, input logic [5:0] id);
    logic [127:0] data [BEATS];
    random_line(data);
    send(OP_WRITE, address, id, data);
  endtask

  task automatic drain(input int limit = 20000);
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || current_active || accepted.size() != 0 || in_response) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("drain timed out with %0d requests outstanding", accepted.size()));
    end
  endtask

  task automatic wait_idle(input int limit = 20000);
    longint start;
    drain(limit);
    start = cycle;
    @(posedge clk);
    while (sts_busy) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail("sts_busy stayed high after the last response");
    end
  endtask

  task automatic check_counters();
    wait_idle();
    repeat (4) @(posedge clk);
    if (sts_access_count != 32'(model_access))
      fail($sformatf("sts_access_count %0d, expected %0d", sts_access_count, model_access));
    if (sts_hit_count != 32'(model_hits))
      fail($sformatf("sts_hit_count %0d, expected %0d", sts_hit_count, model_hits));
    if (sts_miss_count != 32'(model_misses))
      fail($sformatf("sts_miss_count %0d, expected %0d", sts_miss_count, model_misses));
    if (sts_parity_errors != 16'(model_parity > 65535 ? 65535 : model_parity))
      fail($sformatf("sts_parity_errors %0d, expected %0d", sts_parity_errors, model_parity));
  endtask

  // The top clears its edge registers with the reset, so req_valid falls with rst_n.
  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = 1'b0;
    send_queue.delete();
    repeat (length) @(posedge clk);

    // the bench model leaves reset in full capacity, so a forced half is lifted here
    if (ctl_capacity_mode == 2'd2)
      ctl_capacity_mode = 2'd1;
    @(negedge clk);
    reset_release_cycle = -1;
    first_ready_cycle = -1;
    rst_n = 1'b1;
    model_reset();
    send_queue.delete();
    file_expected.delete();
    capacity_window = 1'b0;
    bist_window = 1'b0;
  endtask

  task automatic wait_ready();
    while (!req_ready) begin
      @(posedge clk);
      if (reset_release_cycle >= 0 && cycle - reset_release_cycle > 100)
        fail("req_ready still low 100 cycles after reset");
    end
  endtask

  function automatic logic [39:0] line_of(input int set_index, input int number);
    logic [39:0] address;
    address = '0;
    address[39:15] = 25'(number * 40503 + 7);
    address[14:9] = 6'(set_index);
    address[8:6] = this_slice;
    return address;
  endfunction

  // fill every way of every set, set by set
  task automatic fill_all(input int ways);
    for (int number = 0; number < times(ways); number++)
      for (int set_index = 0; set_index < times(SETS); set_index++)
        send_fill(line_of(set_index, number), 6'((set_index + number) % 63));
    drain(200000);
  endtask

  // vector files
  function automatic logic [3:0] opcode_of(input string text);
    int value;
    case (text.toupper())
      "READ": return OP_READ;
      "WRITE": return OP_WRITE;
      "FILL": return OP_FILL;
      "EVICT": return OP_EVICT;
      "INVALIDATE": return OP_INVALIDATE;
      default: begin
        value = text.atoi();
        return 4'(value);
      end
    endcase
  endfunction

  function automatic logic [1:0] status_of(input string text);
    case (text.toupper())
      "OKAY": return ST_OKAY;
      "MISS": return ST_MISS;
      "DIRTY": return ST_DIRTY;
      "ERROR": return ST_ERROR;
      default: return 2'(text.atoi());
    endcase
  endfunction

  function automatic void split_words(input string line, output string words [$]);
    string word;
    words.delete();
    word = "";
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == "#")
        break;
      if (line[index] == " " || line[index] == "\t" || line[index] == "\n" || line[index] == "\r") begin
        if (word != "")
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[index])};
      end
    end
    if (word != "")
      words.push_back(word);
  endfunction

  function automatic logic [127:0] hex_word(input string text);
    logic [127:0] value;
    value = '0;
    void'($sscanf(text, "%h", value));
    return value;
  endfunction

  // A slice knows its own index only from the addresses that it is sent, so
  // the bench takes it from the first request of the file.
  task automatic run_file(input string path, input int idle, output int requests);
    int descriptor;
    string line;
    string words [$];
    logic [127:0] data [BEATS];
    request_t request;

    requests = 0;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      fail($sformatf("cannot read %s", path));
    while ($fgets(line, descriptor) != 0) begin
      split_words(line, words);
      if (words.size() == 0)
        continue;
      if (words[0].toupper() == "EXPECT") begin
        if (words.size() < 3)
          fail($sformatf("%s: bad line '%s'", path, line));
        if (words.size() == 3)
          file_expected.push_back({6'(words[1].atoi()), status_of(words[2]), 128'd0});
        for (int index = 3; index < words.size(); index++)
          file_expected.push_back({6'(words[1].atoi()), status_of(words[2]), hex_word(words[index])});
      end else begin
        if (words.size() < 3)
          fail($sformatf("%s: bad line '%s'", path, line));
        for (int index = 0; index < BEATS; index++)
          data[index] = (index + 3 < words.size()) ? hex_word(words[index + 3]) : 128'd0;
        request.opcode = opcode_of(words[0]);
        request.address = 40'(hex_word(words[1]));
        if (requests == 0)
          this_slice = request.address[8:6];
        else if (request.address[8:6] != this_slice)
          fail($sformatf("%s: requests for more than one slice", path));
        request.id = 6'(words[2].atoi());
        request.data = data;
        request.not_before = 0;
        request.idle_before = idle;
        request.accept_cycle = 0;
        request.from_file = 1'b1;
        request.measure = 1'b0;
        request.predicted = 1'b0;
        request.pred_on = 1'b0;
        send_queue.push_back(request);
        requests++;
      end
    end
    $fclose(descriptor);
    drain(200000);
    if (file_expected.size() != 0)
      fail($sformatf("%s: %0d expected beats never seen", path, file_expected.size()));
  endtask

  // runs
  task automatic start_run();
    rsp_stall_percent = 0;
    beat_gap_percent = 0;
    apply_reset(10);
    wait_ready();
  endtask

  task automatic test_smoke();
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [127:0] data [BEATS];
    start_run();
    line_a = line_of(3, 1);
    line_b = line_of(3, 2);
    send(OP_READ, line_a, 1);
    send_fill(line_a, 2);
    send(OP_READ, line_a, 3);
    send_write(line_a, 4);
    send(OP_READ, line_a, 5);
    send_fill(line_b, 6);
    send(OP_EVICT, line_a, 7);
    send(OP_EVICT, line_a, 8);
    send(OP_READ, line_a, 9);
    send(OP_INVALIDATE, line_b, 10);
    send(OP_INVALIDATE, line_b, 11);
    send(OP_WRITE, line_b, 12, data);
    send(4'd7, line_b, 13);
    send(4'd15, line_b, 14);
    send_fill(line_b, 15);
    send_fill(line_b, 16);
    send(OP_READ, line_b, 17);
    check_counters();
  endtask

  task automatic test_stream_nopred();
    longint start;
    int lines;
    int reads;
    logic [39:0] address;
    ctl_pred_enable <= 1'b0;
    start_run();
    fill_all(WAYS);
    wait_idle();

    // one read every four cycles over every line, about 14 us of streaming
    reads = 3500;
    start_stream();
    start = cycle + 2;
    for (int index = 0; index < times(reads); index++) begin
      address = line_of(index % SETS, (index / SETS) % WAYS);
      send(OP_READ, address, 6'(index % 63), '{default: 128'd0}, start + 4 * index);
    end
    drain(100000);
    check_stream("read stream, prediction off", 4 * reads, 1'b1, 1'b0);
    check_counters();
  endtask

  task automatic start_stream();
    stream_first = -1;
    stream_last = -1;
    stream_beats = 0;
    request_first = -1;
    request_last = -1;
    request_beats = 0;
    stream_measure = 1'b1;
  endtask

  // beats must leave, or be taken, in consecutive cycles
  task automatic check_stream(input string name, input longint beats, input bit responses, input bit requests);
    stream_measure = 1'b0;
    $display("%s: %0d response beats in cycles %0d to %0d, %0d request beats in cycles %0d to %0d",
             name, stream_beats, stream_first, stream_last, request_beats, request_first, request_last);
    if (responses && (stream_beats != beats || stream_last - stream_first + 1 != stream_beats))
      fail($sformatf("%s: %0d response beats over %0d cycles, not %0d beats one per cycle",
                     name, stream_beats, stream_last - stream_first + 1, beats));
    if (requests && (request_beats != beats || request_last - request_first + 1 != request_beats))
      fail($sformatf("%s: %0d request beats over %0d cycles, not %0d beats one per cycle",
                     name, request_beats, request_last - request_first + 1, beats));
  endtask

  // The bench model decides whether each measured READ is predicted.
  task automatic measured_read(input logic [39:0] address, input logic [5:0] id, input bit measure = 1'b1);
    drain();
    wait_cycles(4);
    send(OP_READ, address, id, '{default: 128'd0}, 0, measure);
    drain();
  endtask

  task automatic test_latency();
    logic [39:0] lines [4];
    start_run();

    // every way of every set, first outside the prediction, then predicted
    fill_all(WAYS);
    for (int set_index = 0; set_index < times(SETS); set_index++) begin
      for (int way = 0; way < times(WAYS); way++) begin
        measured_read(line_of(set_index, way), 6'(way));
        measured_read(line_of(set_index, way), 6'(way + 8));
      end

      // An upper and a lower way alternate until the second way is added, so that a
      // set that lost the upper way would wake it. Uses of the upper way then drop
      // the lower one again.
      for (int way = 4; way < times(WAYS); way++) begin
        measured_read(line_of(set_index, way), 6'(16 + way));
        for (int change = 0; change < times(ADD_AFTER + 1); change++) begin
          measured_read(line_of(set_index, way - 4), 6'(24 + way));
          measured_read(line_of(set_index, way), 6'(32 + way));
        end
        for (int touch = 0; touch < times(DROP_AFTER); touch++)
          measured_read(line_of(set_index, way), 6'(40 + way));
        measured_read(line_of(set_index, way - 4), 6'(48 + way));
      end
    end

    for (int set_index = 0; set_index < times(SETS); set_index += 7) begin
      for (int number = 0; number < times(4); number++)
        lines[number] = line_of(set_index, number);
      for (int number = 0; number < times(3); number++)
        send_fill(lines[number], 6'(number));
      drain();

      measured_read(lines[2], 3);
      measured_read(lines[2], 4);
      for (int round = 0; round < times(3); round++)
        for (int number = 0; number < times(3); number++)
          measured_read(lines[number], 6'(10 + number));
      measured_read(lines[2], 5);

      send_write(lines[1], 6);
      measured_read(lines[1], 7);
      send_fill(lines[3], 8);
      measured_read(lines[0], 9);
      measured_read(lines[0], 10);
      send_fill(lines[1], 11);
      measured_read(lines[3], 12);
    end

    // with prediction off every enabled way is predicted, within 2 cycles of the change
    ctl_pred_enable <= 1'b0;
    for (int round = 0; round < times(2); round++)
      for (int number = 0; number < times(4); number++)
        measured_read(lines[number], 6'(30 + number));
    ctl_pred_enable <= 1'b1;
    wait_cycles(8);

    // back-to-back predicted READ hits and WRITE hits keep one beat a cycle
    for (int set_index = 0; set_index < times(SETS); set_index++)
      send_fill(line_of(set_index, 9), 6'(set_index % 63));
    drain();
    wait_cycles(4);
    start_stream();
    for (int index = 0; index < times(512); index++)
      send(OP_READ, line_of(index % SETS, 9), 6'(index % 63));
    drain();
    check_stream("read stream, prediction on", 4 * 512, 1'b1, 1'b0);
    wait_cycles(4);
    start_stream();
    for (int index = 0; index < times(256); index++)
      send_write(line_of(index % SETS, 9), 6'(index % 63));
    drain();
    check_stream("write stream", 4 * 256, 1'b0, 1'b1);

    $display("latency: %0d predicted and %0d unpredicted hits measured", predicted_samples, unpredicted_samples);
    $display("FIGURE predicted_hit_latency %0d", max_predicted);
    $display("FIGURE unpredicted_hit_latency %0d", max_unpredicted);
    if (max_predicted < 0 || max_unpredicted < 0)
      fail("no latency samples");
    if (max_predicted > 6)
      fail($sformatf("predicted hit latency %0d over the bound of 6", max_predicted));
    if (max_unpredicted > 8)
      fail($sformatf("non-predicted hit latency %0d over the bound of 8", max_unpredicted));

    // a way outside the prediction must be woken, which costs two cycles
    if (min_unpredicted < max_predicted + 2)
      fail($sformatf("a hit outside the prediction took %0d cycles, so its way was enabled without being predicted",
                     min_unpredicted));
    check_counters();
  endtask

  // one pair of requests, accepted back to back, from a known start state
  task automatic hazard_pair(input logic [3:0] first, input logic [3:0] second, input bit same_line,
                             input int state, input int set_index);
    logic [39:0] line_x;
    logic [39:0] line_y;
    line_x = line_of(set_index, 11);
    line_y = same_line ? line_x : line_of(set_index, 12);

    // clear both lines, then fill them as the state asks
    send(OP_INVALIDATE, line_x, 1);
    send(OP_INVALIDATE, line_y, 2);
    if (state >= 1) begin
      send_fill(line_x, 3);
      if (!same_line)
        send_fill(line_y, 4);
    end
    if (state == 2) begin
      send_write(line_x, 5);
      if (!same_line)
        send_write(line_y, 6);
    end
    drain();
    wait_cycles(3);

    if (first == OP_WRITE || first == OP_FILL)
      send_write_or_fill(first, line_x, 7);
    else
      send(first, line_x, 7);
    if (second == OP_WRITE || second == OP_FILL)
      send_write_or_fill(second, line_y, 8);
    else
      send(second, line_y, 8);

    // read both back to see the final state
    send(OP_READ, line_x, 9);
    send(OP_READ, line_y, 10);
    drain();
  endtask

  task automatic send_write_or_fill(input logic [3:0] opcode, input logic [39:0] address, input logic [5:0] id);
    logic [127:0] data [BEATS];
    random_line(data);
    send(opcode, address, id, data);
  endtask

  // Four READ hits and three WRITEs under a held response port leave two beats at
  // the port and 17 in the line buffers, all of them at the default LINE_BUFFERS
  // of 4. A round with its MISS is 20 beats, so the full buffer ends on another
  // entry in each of the 17 rounds, and an entry reloaded while full shows as a
  // wrong beat.
  task automatic full_line_buffers();
    for (int number = 0; number < times(4); number++)
      send_fill(line_of(50 + number, 30), 6'(number));
    drain();
    for (int round = 0; round < times(17); round++) begin
      wait_cycles(2);
      rsp_hold_cycles = 150;
      for (int number = 0; number < times(4); number++)
        send(OP_READ, line_of(50 + number, 30), 6'(8 + number));
      for (int number = 0; number < times(3); number++)
        send_write(line_of(50 + number, 30), 6'(12 + number));
      send(OP_INVALIDATE, line_of(50, 31), 6'(16 + round));
      drain();
    end
  endtask

  task automatic test_hazards();
    int count;
    logic [39:0] line_x;
    logic [39:0] line_y;
    start_run();

    for (int first = 0; first < times(5); first++)
      for (int second = 0; second < times(5); second++)
        for (int same_line = 0; same_line < times(2); same_line++)
          for (int state = 0; state < times(3); state++)
            hazard_pair(4'(first), 4'(second), same_line[0], state, (first * 5 + second) % SETS);

    // INVALIDATE X then INVALIDATE Y in one set
    line_x = line_of(20, 1);
    line_y = line_of(20, 2);
    send_fill(line_x, 1);
    send_fill(line_y, 2);
    send_write(line_x, 3);
    drain();
    send(OP_INVALIDATE, line_x, 4);
    send(OP_INVALIDATE, line_y, 5);
    send(OP_READ, line_x, 6);
    send(OP_READ, line_y, 7);
    send(OP_EVICT, line_x, 8);

    // EVICT then WRITE in one set
    send_fill(line_x, 9);
    send_fill(line_y, 10);
    drain();
    send(OP_EVICT, line_x, 11);
    send_write(line_y, 12);
    send_write(line_x, 13);
    send(OP_READ, line_x, 14);
    send(OP_EVICT, line_y, 15);
    drain();

    // pseudo-LRU victims in every set
    fill_all(WAYS);
    for (int set_index = 0; set_index < times(SETS); set_index++) begin
      send(OP_READ, line_of(set_index, (set_index * 5) % WAYS), 1);
      send_write(line_of(set_index, (set_index * 3 + 1) % WAYS), 2);
      send_fill(line_of(set_index, 20), 3);
      send_fill(line_of(set_index, 21), 4);
      send_fill(line_of(set_index, 22), 5);
    end
    drain();
    full_line_buffers();

    // vector files
    foreach (case_files[index]) begin
      apply_reset(8);
      wait_ready();
      run_file({cases_dir, "/", case_files[index]}, 0, count);
      $display("vector file %s: %0d requests", case_files[index], count);
    end
    foreach (murphi_files[index])
      for (int idle = 0; idle < times(4); idle++) begin
        apply_reset(8);
        wait_ready();
        run_file({cases_dir, "/", murphi_files[index]}, idle, count);
        $display("vector file %s, %0d idle cycles between requests: %0d requests", murphi_files[index], idle, count);
      end
    check_counters();
    this_slice = 3'd5;
  endtask

  task automatic dirty_some(input int first_way, input int last_way, input int percent);
    logic [127:0] data [BEATS];
    for (int set_index = 0; set_index < times(SETS); set_index++)
      for (int way = first_way; way < times(last_way + 1); way++)
        if ($urandom_range(99) < percent) begin
          random_line(data);
          send(OP_WRITE, line_of(set_index, way), 6'(way), data);
        end
    drain(100000);
  endtask

  task automatic random_traffic(input int count, input int footprint, input bit allow_fill);
    int choice;
    logic [3:0] opcode;
    logic [127:0] data [BEATS];
    for (int index = 0; index < times(count); index++) begin
      choice = $urandom_range(99);
      if (choice < 45)
        opcode = OP_READ;
      else if (choice < 70)
        opcode = OP_WRITE;
      else if (choice < 85)
        opcode = allow_fill ? OP_FILL : OP_READ;
      else if (choice < 92)
        opcode = OP_EVICT;
      else if (choice < 98)
        opcode = OP_INVALIDATE;
      else
        opcode = 4'($urandom_range(15, 5));
      random_line(data);
      send(opcode, line_of($urandom_range(SETS - 1), $urandom_range(footprint - 1)), 6'($urandom_range(62)), data);
    end
  endtask

  task automatic capacity_change(input logic [1:0] mode, input bit to_half, input int traffic);
    longint start;
    capacity_window = 1'b1;
    ctl_capacity_mode <= mode;
    random_traffic(traffic, 10, 1'b0);
    start = cycle;
    while (sts_half != to_half) begin
      @(posedge clk);
      if (cycle - start > 50000)
        fail($sformatf("sts_half did not become %0d", to_half));
    end
    wait_idle(50000);
    if (to_half && inject_pending) begin
      if (inject_way >= 4)
        fail("bench places an injection during a walk only in ways 0 to 3");
      tag_row[0][inject_way][27] = ~tag_row[0][inject_way][27];
      inject_pending = 1'b0;
    end
    if (to_half) begin
      if (dirty_lines(4, 7) != 0)
        fail($sformatf("%0d dirty lines in ways 4..7 were never written back", dirty_lines(4, 7)));
      invalidate_ways(4, 7);
    end
    model_half = to_half;
    capacity_window = 1'b0;
  endtask

  task automatic test_flush();
    int expected_writebacks;
    start_run();
    fill_all(WAYS);
    dirty_some(0, 7, 40);
    expected_writebacks = dirty_lines(4, 7);
    writebacks = 0;

    // forced half under traffic
    walk_fairness = 1'b1;
    capacity_change(2'd2, 1'b1, 600);
    walk_fairness = 1'b0;
    $display("flush to half: %0d writebacks, %0d dirty lines in ways 4..7 before traffic", writebacks, expected_writebacks);
    if (writebacks == 0)
      fail("no flush writeback seen");

    // half capacity: fills stay in ways 0..3
    random_traffic(800, 12, 1'b1);
    drain(100000);

    // back to full, ways 4..7 come back invalid
    writebacks = 0;
    capacity_change(2'd1, 1'b0, 200);
    if (writebacks != 0)
      fail("writebacks while growing");
    random_traffic(800, 12, 1'b1);
    drain(100000);
    check_counters();

    // automatic shrink: a window with no hits in ways 4..7
    apply_reset(8);
    wait_ready();
    ctl_window <= 16'd64;
    ctl_shrink_hits <= 16'd8;
    ctl_hold_windows <= 8'd1;
    ctl_retry_windows <= 8'd0;
    ctl_grow_margin <= 16'd40;
    fill_all(WAYS);
    dirty_some(4, 7, 30);
    writebacks = 0;
    capacity_window = 1'b1;
    ctl_capacity_mode <= 2'd0;
    wait_cycles(4);

    // one window of hits in way 0, then misses that meet the walk and count toward no window
    walk_fairness = 1'b1;
    for (int index = 0; index < times(64); index++)
      send(OP_READ, line_of(index, 0), 6'(index % 63));
    for (int index = 0; index < times(60); index++)
      send(OP_READ, line_of(index, 60), 6'(index % 63));
    misses_in_walk = 1'b0;
    while (send_queue.size() != 0 || current_active)
      @(posedge clk);
    misses_in_walk = !half_at_accept;
    drain();
    walk_fairness = 1'b0;
    while (!sts_half) begin
      @(posedge clk);
      if (cycle - last_progress > 5000)
        fail("automatic mode did not shrink with no hits in ways 4..7");
    end
    wait_idle(50000);
    if (dirty_lines(4, 7) != 0)
      fail($sformatf("%0d dirty lines in ways 4..7 were never written back", dirty_lines(4, 7)));
    invalidate_ways(4, 7);
    $display("automatic shrink: %0d writebacks", writebacks);
    read_windows(1, 1'b1, 1'b0);
    if (!misses_in_walk)
      $display("the misses were accepted after the walk, so the window rule went unchecked");
    else if (!sts_half)
      fail("misses placed during the walk were counted toward the next window");

    // grow on misses above the last full window by more than the margin
    ctl_grow_margin <= 16'd4;
    read_windows(4, 1'b0, 1'b0);
    if (sts_half)
      fail("automatic mode did not grow with misses above the margin");

    // shrink again, then grow after the retry count of half windows
    ctl_grow_margin <= 16'd1000;
    read_windows(4, 1'b1, 1'b1);
    if (!sts_half)
      fail("automatic mode did not shrink a second time");
    ctl_retry_windows <= 8'd2;
    read_windows(4, 1'b1, 1'b0);
    if (sts_half)
      fail("automatic mode did not grow after the retry windows");

    // a window of 0 counts as 1
    ctl_window <= 16'd0;
    ctl_retry_windows <= 8'd1;
    read_windows(1, 1'b1, 1'b1);
    ctl_capacity_mode <= 2'd1;
    while (sts_half)
      @(posedge clk);
    wait_idle();
    model_half = 1'b0;
    capacity_window = 1'b0;
    ctl_window <= 16'd1024;
    ctl_shrink_hits <= 16'd16;
    ctl_hold_windows <= 8'd4;
    ctl_retry_windows <= 8'd16;
    ctl_grow_margin <= 16'd64;
    check_counters();
  endtask

  // Windows of 64 READs, hits in way 0 or misses, until sts_half reaches the goal.
  // Only READs are sent, so the bench model needs no capacity timing.
  task automatic read_windows(input int windows, input bit hits, input bit goal);
    for (int round = 0; round < times(windows) && sts_half != goal; round++) begin
      for (int index = 0; index < times(64); index++)
        send(OP_READ, hits ? line_of(index, 0) : line_of(index, 50 + round), 6'(index % 63));
      drain(100000);
      wait_cycles(4);
    end
  endtask

  // A second start during the test must be ignored, and a forced grow given
  // during the test must wait for its end.
  task automatic run_bist(input int traffic, input bit second_start, input bit grow_during);
    longint start;
    longint done_cycle;
    writebacks = 0;
    random_traffic(traffic, 10, 1'b1);
    wait_cycles(5);
    bist_window = 1'b1;
    @(posedge clk);
    ctl_bist_start <= 1'b1;
    @(posedge clk);
    ctl_bist_start <= 1'b0;
    start = cycle;

    // a request that waits at the port through the whole test
    send(OP_READ, line_of(5, 0), 6'd40);
    wait_cycles(2);
    bist_check_ready = 1'b1;
    if (sts_bist_done)
      fail("sts_bist_done still high two cycles after a new start");
    while (!sts_bist_done) begin
      @(posedge clk);
      if (cycle - start == 600 && second_start)
        ctl_bist_start <= 1'b1;
      if (cycle - start == 601)
        ctl_bist_start <= 1'b0;
      if (cycle - start == 700 && grow_during)
        ctl_capacity_mode <= 2'd1;
      if (cycle - start > 702 && grow_during && !sts_half)
        fail("forced grow applied during BIST");
      if (cycle - start > 100000)
        fail("BIST never reported done");
    end
    bist_check_ready = 1'b0;
    done_cycle = cycle;
    if (sts_bist_fail)
      fail("BIST reported a failure");
    if (accepted.size() != 0 && accepted[0].id != 6'd40)
      fail("BIST finished with requests from before the start still unanswered");
    if (dirty_lines(0, 7) != 0)
      fail($sformatf("%0d dirty lines were not written back before BIST", dirty_lines(0, 7)));
    invalidate_ways(0, 7);
    bist_window = 1'b0;
    bist_cycles = cycle - start;
    $display("BIST done after %0d cycles, %0d writebacks", bist_cycles, writebacks);
    drain();
    if (grow_during) begin
      capacity_window = 1'b1;
      while (sts_half)
        @(posedge clk);
      model_half = 1'b0;
      capacity_window = 1'b0;
    end
    if (second_start) begin
      while (cycle - done_cycle < 4000) begin
        @(posedge clk);
        if (!sts_bist_done)
          fail("a start given during BIST ran a second test");
      end
    end
  endtask

  task automatic test_bist();
    start_run();
    fill_all(WAYS);
    dirty_some(0, 7, 30);
    run_bist(40, 1'b0, 1'b0);

    // every line is gone afterwards
    for (int set_index = 0; set_index < times(SETS); set_index += 5)
      send(OP_READ, line_of(set_index, 3), 6'(set_index));
    drain();
    if (!sts_bist_done)
      fail("sts_bist_done not held after the test");

    // with nothing to write back the whole sequence takes about 3,300 cycles
    run_bist(0, 1'b0, 1'b0);
    if (bist_cycles < 2800 || bist_cycles > 3800)
      fail($sformatf("BIST without writebacks took %0d cycles, not about 3,300", bist_cycles));

    // a start during a capacity walk waits for the walk
    fill_all(WAYS);
    dirty_some(0, 7, 30);
    capacity_window = 1'b1;
    ctl_capacity_mode <= 2'd2;
    wait_cycles(3);
    run_bist(0, 1'b0, 1'b0);
    if (!sts_half)
      fail("capacity walk did not finish around BIST");
    model_half = 1'b1;
    capacity_window = 1'b0;

    // half capacity with prediction off, a second start and a forced grow during the test
    ctl_pred_enable <= 1'b0;
    fill_all(4);
    dirty_some(0, 3, 50);
    run_bist(20, 1'b1, 1'b1);
    ctl_pred_enable <= 1'b1;
    random_traffic(200, 8, 1'b1);
    check_counters();

    // reset clears the BIST status
    apply_reset(8);
    wait_ready();
    if (sts_bist_done || sts_bist_fail)
      fail("BIST status not cleared by reset");
  endtask

  // port log around a BIST start
  // Both ports are sampled at the falling edge, so every entry carries the number
  // of the rising edge that moves it, in the numbering of the per-cycle monitor.
  bit edge_log = 1'b0;
  longint pulse_edge = 0;
  longint ready_low_edge = -1;
  longint accept_edges [$];
  logic [5:0] accept_ids [$];
  beat_t log_beats [$];
  longint beat_edges [$];

  always @(negedge clk) begin
    if (edge_log && rst_n) begin
      if (ready_low_edge < 0 && cycle + 1 >= pulse_edge && !req_ready) begin
        ready_low_edge = cycle + 1;
        bist_check_ready = 1'b1;
      end
      if (req_valid && req_ready) begin
        accept_edges.push_back(cycle + 1);
        accept_ids.push_back(req_id);
      end
      if (rsp_valid && rsp_ready) begin
        log_beats.push_back({rsp_id, rsp_status, rsp_data});
        beat_edges.push_back(cycle + 1);
      end
    end
  end

  function automatic string edge_name(input longint number);
    if (number < pulse_edge)
      return $sformatf("P-%0d", pulse_edge - number);
    return number == pulse_edge ? "P" : $sformatf("P+%0d", number - pulse_edge);
  endfunction

  function automatic longint port_edge(input logic [5:0] id, input bit last);
    longint found;
    found = -1;
    foreach (accept_ids[index])
      if (accept_ids[index] == id && (last || found < 0))
        found = accept_edges[index];
    return found;
  endfunction

  // An early request must be answered before the first flush writeback, a late one
  // after the last.
  task automatic edge_expect(input string name, input logic [5:0] id, input beat_t want [$], input bit early,
                             input int first_flush, input int last_flush);
    int seen;
    seen = 0;
    foreach (log_beats[index]) begin
      if (log_beats[index].id != id)
        continue;
      if (early && index > first_flush)
        fail($sformatf("%s, taken while req_ready was high, answered in edge %s after the first flush writeback in edge %s: %s",
                       name, edge_name(beat_edges[index]), edge_name(beat_edges[first_flush]), beat_text(log_beats[index])));
      if (!early && index < last_flush)
        fail($sformatf("%s, taken after req_ready fell, answered in edge %s before the last flush writeback in edge %s",
                       name, edge_name(beat_edges[index]), edge_name(beat_edges[last_flush])));
      if (seen >= want.size())
        fail($sformatf("%s: extra beat %s", name, beat_text(log_beats[index])));
      if (log_beats[index] != want[seen])
        fail($sformatf("%s: expected %s, got %s", name, beat_text(want[seen]), beat_text(log_beats[index])));
      seen++;
    end
    if (seen != want.size())
      fail($sformatf("%s: %0d beats, expected %0d", name, seen, want.size()));
  endtask

  // Line L is dirty in way 0 of set 0 and line M clean in way 0 of set 8. A READ of M
  // meets the port just before the start pulse at edge P, and a request to L meets it
  // at P + offset (a WRITE's first beat). Crowded adds three more dirty lines, so the
  // walk has several writebacks to keep together.
  task automatic bist_edge_case(input logic [3:0] opcode, input int offset, input bit crowded);
    logic [39:0] line_l;
    logic [39:0] line_m;
    logic [127:0] old_data [BEATS];
    logic [127:0] new_data [BEATS];
    logic [127:0] m_data [BEATS];
    logic [127:0] flushed [BEATS];
    beat_t want [$];
    longint m_planned;
    longint l_planned;
    longint m_edge;
    longint l_first;
    longint l_last;
    longint start;
    longint done_edge;
    bit l_early;
    int first_flush;
    int last_flush;
    int flush_count;
    int l_flush;
    string l_name;
    string outcome;

    start_run();
    line_l = line_of(0, 1);
    line_m = line_of(8, 2);
    random_line(old_data);
    random_line(new_data);
    random_line(m_data);
    send_fill(line_l, 10);
    send(OP_WRITE, line_l, 11, old_data);
    send(OP_FILL, line_m, 12, m_data);
    if (crowded) begin
      send_fill(line_of(1, 3), 13);
      send_write(line_of(1, 3), 14);
      send_fill(line_of(9, 4), 15);
      send_write(line_of(9, 4), 16);
      send_fill(line_of(63, 5), 17);
      send_write(line_of(63, 5), 18);
    end
    wait_idle();
    wait_cycles(4);

    // plan the edges
    @(negedge clk);
    accept_edges.delete();
    accept_ids.delete();
    log_beats.delete();
    beat_edges.delete();
    ready_low_edge = -1;
    pulse_edge = cycle + 8;
    l_planned = pulse_edge + longint'(offset);
    m_planned = l_planned <= pulse_edge ? l_planned - 1 : pulse_edge - 1;
    edge_log = 1'b1;
    bist_window = 1'b1;
    writebacks = 0;
    send(OP_READ, line_m, 1, '{default: 128'd0}, m_planned - 1);
    send(opcode, line_l, 2, new_data, l_planned - 1);

    // one-edge start pulse
    while (cycle + 1 != pulse_edge)
      @(negedge clk);
    ctl_bist_start = 1'b1;
    @(negedge clk);
    ctl_bist_start = 1'b0;

    start = cycle;
    while (!sts_bist_done) begin
      @(negedge clk);
      if (cycle - start > 20000)
        fail("BIST never reported done");
    end
    done_edge = cycle;
    bist_check_ready = 1'b0;
    if (sts_bist_fail)
      fail("BIST reported a failure");
    if (ready_low_edge < 0)
      fail("req_ready never fell after the start");
    if (dirty_lines(0, 7) != 0)
      fail($sformatf("%0d dirty lines were not written back before BIST", dirty_lines(0, 7)));
    invalidate_ways(0, 7);
    bist_window = 1'b0;
    drain();

    // every line is gone afterwards
    send(OP_READ, line_m, 3);
    send(OP_READ, line_l, 4);
    drain();
    edge_log = 1'b0;

    // where the requests met the port
    m_edge = port_edge(1, 1'b0);
    l_first = port_edge(2, 1'b0);
    l_last = port_edge(2, 1'b1);
    if (m_edge != m_planned)
      fail($sformatf("READ of M taken in edge %s, planned for %s", edge_name(m_edge), edge_name(m_planned)));
    if (l_first != l_planned && l_planned < ready_low_edge)
      fail($sformatf("request to L taken in edge %s, planned for %s with req_ready high", edge_name(l_first),
                     edge_name(l_planned)));
    l_early = l_last < ready_low_edge;
    if (opcode == OP_READ)
      l_name = $sformatf("READ of L taken in edge %s", edge_name(l_last));
    else
      l_name = $sformatf("WRITE of L taken in edges %s to %s", edge_name(l_first), edge_name(l_last));

    // flush writebacks stay together
    first_flush = -1;
    last_flush = -1;
    flush_count = 0;
    l_flush = -1;
    foreach (log_beats[index])
      if (log_beats[index].id == FLUSH_ID) begin
        if (first_flush < 0)
          first_flush = index;
        last_flush = index;
        if (log_beats[index].status == ST_OKAY) begin
          flush_count++;
          if (log_beats[index].data[39:15] == line_l[39:15] && log_beats[index].data[14:9] == 6'd0 &&
              log_beats[index].data[44:42] == 3'd0)
            l_flush = index;
        end
      end
    if (first_flush < 0 || l_flush < 0)
      fail("no flush writeback of L seen");
    for (int index = first_flush; index <= last_flush; index++)
      if (log_beats[index].id != FLUSH_ID)
        fail($sformatf("response %s in edge %s between the flush writebacks", beat_text(log_beats[index]),
                       edge_name(beat_edges[index])));
    if (flush_count != (crowded ? 4 : 1))
      fail($sformatf("%0d flush writebacks, expected %0d", flush_count, crowded ? 4 : 1));
    flushed = (l_early && opcode == OP_WRITE) ? new_data : old_data;
    for (int index = 0; index < times(BEATS); index++)
      if (l_flush + 1 + index >= log_beats.size() ||
          log_beats[l_flush + 1 + index] != {FLUSH_ID, ST_DIRTY, flushed[index]})
        fail($sformatf("flush writeback of L, beat %0d, does not carry the data of the last WRITE taken", index));

    // requests taken while req_ready was high see the lines as they were
    if (m_edge >= ready_low_edge)
      fail("READ of M taken after req_ready fell");
    want.delete();
    for (int index = 0; index < times(BEATS); index++)
      want.push_back({6'd1, ST_OKAY, m_data[index]});
    edge_expect("READ of M", 1, want, 1'b1, first_flush, last_flush);
    want.delete();
    if (!l_early)
      want.push_back({6'd2, ST_MISS, 128'd0});
    else if (opcode == OP_WRITE)
      want.push_back({6'd2, ST_OKAY, 128'd0});
    else
      for (int index = 0; index < times(BEATS); index++)
        want.push_back({6'd2, ST_OKAY, old_data[index]});
    edge_expect(l_name, 2, want, l_early, first_flush, last_flush);

    // a later request waits for the whole test
    foreach (log_beats[index])
      if (!l_early && log_beats[index].id == 6'd2 && beat_edges[index] <= done_edge)
        fail($sformatf("%s answered in edge %s, before sts_bist_done rose in edge %s", l_name,
                       edge_name(beat_edges[index]), edge_name(done_edge)));

    outcome = l_early ? "answered before the walk" : "answered after the test";
    $display("bist_edge: %s, req_ready low from %s, %s, %0d flush writebacks in edges %s to %s",
             l_name, edge_name(ready_low_edge), outcome,
             flush_count, edge_name(beat_edges[first_flush]), edge_name(beat_edges[last_flush]));
    check_counters();
  endtask

  task automatic test_bist_edge();
    for (int crowded = 0; crowded < times(2); crowded++) begin
      bist_edge_case(OP_READ, 1, crowded[0]);
      bist_edge_case(OP_READ, 0, crowded[0]);
      bist_edge_case(OP_READ, 2, crowded[0]);
      bist_edge_case(OP_WRITE, 1, crowded[0]);
      bist_edge_case(OP_WRITE, -2, crowded[0]);
      bist_edge_case(OP_WRITE, -3, crowded[0]);
    end
  endtask

  task automatic test_resets();
    logic [39:0] address;
    start_run();
    rsp_stall_percent = 20;
    for (int round = 0; round < times(12); round++) begin
      fill_all(2);
      dirty_some(0, 1, 30);
      random_traffic(60, 4, 1'b1);
      wait_cycles(20 + $urandom_range(60));

      // a BIST or a capacity walk under way when the reset comes
      if (round % 4 == 1) begin
        @(posedge clk);
        ctl_bist_start <= 1'b1;
        @(posedge clk);
        ctl_bist_start <= 1'b0;
        bist_window = 1'b1;
        wait_cycles(30 + $urandom_range(200));
      end else if (round % 4 == 2) begin
        fill_all(8);
        dirty_some(4, 7, 50);
        ctl_capacity_mode <= 2'd2;
        capacity_window = 1'b1;
        wait_cycles(10 + $urandom_range(100));
      end

      // minimum length, mid-traffic
      apply_reset(8);
      ctl_capacity_mode <= 2'd1;
      address = line_of(round, 0);
      send(OP_READ, address, 6'(round));
      wait_ready();
      drain();
      if (model_misses != 1)
        fail("request after reset did not miss");
      if (last_accept != first_ready_cycle)
        fail($sformatf("the request waiting through the reset was taken in cycle %0d, req_ready first rose in cycle %0d",
                       last_accept, first_ready_cycle));
      if (sts_bist_done || sts_bist_fail || sts_half)
        fail("BIST or capacity state not cleared by reset");
    end
    // a reset in each cycle of a WRITE that stalls between its beats
    beat_gap_percent = 50;
    for (int offset = 0; offset < times(8); offset++) begin
      fill_all(1);
      send_write(line_of(offset, 0), 1);
      send(OP_READ, line_of(offset, 0), 2);
      wait_cycles(offset);
      apply_reset(8);
      send(OP_READ, line_of(offset, 0), 3);
      wait_ready();
      drain();
    end
    beat_gap_percent = 0;
    reset_in_pipeline();
    rsp_stall_percent = 0;
    random_traffic(100, 4, 1'b1);
    check_counters();
  endtask

  // A minimum reset in each cycle after a request is accepted, through the
  // whole pipeline. Nothing from before it may answer, and after the tag walk
  // both lines must miss, so no row write of the request landed late.
  task automatic reset_in_pipeline();
    logic [39:0] line_x;
    logic [39:0] line_y;
    logic [3:0] opcode;
    for (int offset = 0; offset < times(9); offset++)
      for (int kind = 0; kind < times(4); kind++) begin
        line_x = line_of(offset, 1);
        line_y = line_of(offset, 2);
        opcode = kind == 0 ? OP_READ : kind == 1 ? OP_WRITE : kind == 2 ? OP_FILL : OP_EVICT;
        send_fill(line_x, 1);
        send_write(line_x, 2);
        drain();
        wait_cycles(3);

        send_write_or_fill(opcode, opcode == OP_FILL ? line_y : line_x, 3);
        while (send_queue.size() != 0 || current_active)
          @(posedge clk);
        wait_cycles(offset);
        apply_reset(8);
        wait_ready();

        send(OP_READ, line_x, 4);
        send(OP_READ, line_y, 5);
        drain();
        check_counters();
      end
  endtask

  task automatic test_parity();
    start_run();
    fill_all(WAYS);
    dirty_some(0, 7, 50);

    for (int way = 0; way < times(WAYS); way++) begin
      // the next row write carries the flipped parity bit
      pulse_inject(3'(way));
      send_fill(line_of(way * 3, 20 + way), 6'(way));
      drain();

      // every opcode on the row answers ERROR
      send(OP_READ, line_of(way * 3, 1), 1);
      send_write(line_of(way * 3, 2), 2);
      send(OP_EVICT, line_of(way * 3, 3), 3);
      send(OP_READ, line_of(way * 3, way), 4);
      send(OP_READ, line_of(way * 3 + 1, 1), 5);
      if (way % 2 == 0)
        send(OP_INVALIDATE, line_of(way * 3, 5), 6);
      else
        send_fill(line_of(way * 3, 6), 6);

      // the row answers again, the bad entry now invalid
      for (int number = 0; number < times(WAYS); number++)
        send(OP_READ, line_of(way * 3, number), 6'(10 + number));
      drain();
    end
    check_counters();

    // a bad entry in a row does not stop the flush of a good dirty line
    for (int way = 0; way < times(WAYS); way++)
      send_write(line_of(40, way), 6'(way));
    send_write(line_of(41, 5), 9);
    drain();
    pulse_inject(3'd1);
    send_write(line_of(40, 2), 12);
    drain();
    pulse_inject(3'd6);
    send_write(line_of(41, 5), 13);
    drain();
    writebacks = 0;
    capacity_change(2'd2, 1'b1, 0);
    $display("flush with bad entries: %0d writebacks", writebacks);
    send(OP_READ, line_of(40, 0), 20);
    send(OP_INVALIDATE, line_of(40, 0), 21);
    send(OP_READ, line_of(40, 0), 22);
    send(OP_READ, line_of(41, 0), 23);
    check_counters();

    // a second pulse while armed only moves the way
    pulse_inject(3'd2);
    pulse_inject(3'd5);
    send_fill(line_of(44, 30), 24);
    drain();
    send(OP_READ, line_of(44, 0), 25);
    send(OP_INVALIDATE, line_of(44, 1), 26);
    send(OP_READ, line_of(44, 2), 27);

    // the first flush operation of a walk, at way 4 of set 0, takes an armed injection
    capacity_change(2'd1, 1'b0, 0);
    pulse_inject(3'd2);
    capacity_change(2'd2, 1'b1, 0);
    send(OP_READ, line_of(0, 1), 28);
    send_fill(line_of(0, 31), 29);
    send(OP_READ, line_of(0, 1), 30);
    check_counters();
  endtask

  task automatic pulse_inject(input logic [2:0] way);
    @(posedge clk);
    ctl_parity_way <= way;
    ctl_parity_inject <= 1'b1;
    inject_pending = 1'b1;
    inject_way = way;
    @(posedge clk);
    ctl_parity_inject <= 1'b0;

    // the way is taken with the pulse, so a later change must not move it
    ctl_parity_way <= ~way;
  endtask

  task automatic test_random();
    start_run();
    rsp_stall_percent = 30;
    beat_gap_percent = 20;
    junk_when_idle = 1'b1;
    fill_all(3);
    for (int round = 0; round < times(8); round++) begin
      random_traffic(500, 12, 1'b1);

      // long stalls at the response port back every buffer up to the request port
      if (round % 2 == 1)
        for (int stall = 0; stall < times(6); stall++) begin
          wait_cycles(40);
          rsp_hold_cycles = 60 + $urandom_range(140);
        end
      if (round == 3)
        ctl_pred_enable <= 1'b0;
      if (round == 5)
        ctl_pred_enable <= 1'b1;
      drain(100000);
    end
    check_counters();
  endtask

  initial begin : main
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "smoke";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    loop_zero = 0;
    model_reset();
    for (int set_index = 0; set_index < times(SETS); set_index++)
      for (int way = 0; way < times(WAYS); way++)
        for (int beat = 0; beat < times(BEATS); beat++)
          line_mem[set_index][way][beat] = '0;

    case (test_name)
      "smoke": test_smoke();
      "stream_nopred": test_stream_nopred();
      "latency": test_latency();
      "hazards": test_hazards();
      "flush": test_flush();
      "bist": test_bist();
      "bist_edge": test_bist_edge();
      "resets": test_resets();
      "parity": test_parity();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    repeat (20) @(posedge clk);
    if (rsp_valid)
      fail("response beat after the last expected one");
    $display("%0d responses checked in %0d cycles", responses_done, cycle);
    if (deferred != "")
      fail(deferred);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
